# Check verdicts
failures = []


def verdict(item, passed, detail):
    print(f"{'PASS' if passed else 'FAIL'} {item}: {detail}", flush=True)
    if not passed:
        failures.append(item)
