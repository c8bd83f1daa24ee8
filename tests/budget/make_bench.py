# Worst-case bench generator
# Writes a copy of tb/ugs_tb.sv with a "worst" test: alike sets against staircase sets, the output scan's
# fewest and most steps, back to back with both streams open.
import sys
text = open(sys.argv[1]).read()
old = "\n  ugs dut (\n"
assert text.count(old) == 1
text = text.replace(old, "\n  ugs #(.LANES(LANES)) dut (\n")

task = r'''
  // Worst-case output scan: alike sets against staircase sets
  function automatic user_set new_alike(string name);
    user_set s;
    s = new(64, name);
    for (int u = 0; u < 64; u++) begin
      for (int a = 0; a < 4; a++) s.sample_i[u][a] = 50;
      for (int a = 4; a < 8; a++) s.sample_i[u][a] = 70;
      s.metric[u] = 100;
    end
    s.threshold = 16;
    return s;
  endfunction

  function automatic user_set new_staircase(string name);
    user_set s;
    s = new(64, name);
    for (int u = 0; u < 64; u++) begin
      s.metric[u] = 100;
      if (u < 8) begin
        for (int a = 0; a < 4; a++) s.sample_i[u][a] = 50;
        for (int a = 0; a < 4; a++) s.sample_i[u][4 + 4*u + a] = 70;
      end else if (u < 56) begin
        for (int a = 0; a < 4; a++) s.sample_i[u][a] = 50;
      end else begin
        s.sample_i[u][36 + (u - 56)] = 70;
        for (int h = 0; h < u - 56; h++) begin
          for (int a = 0; a < 4; a++) s.sample_i[u][4 + 4*h + a] = 70;
        end
      end
    end
    s.threshold = 16;
    return s;
  endfunction

  task automatic test_worst();
    user_set s;
    int first;
    channel_gap_pct = 0;
    group_ready_pct = 100;
    write_threshold(16);
    s = new_alike("idle alike");
    queue_set(s);
    wait_idle(40000, "idle alike");
    $display("WORST kind alike groups %0d unplaced %0d latency %0d", s.group_count, s.unplaced_count,
             s.done_cycle - s.first_cycle);
    s = new_staircase("idle staircase");
    queue_set(s);
    wait_idle(40000, "idle staircase");
    $display("WORST kind staircase groups %0d unplaced %0d latency %0d", s.group_count, s.unplaced_count,
             s.done_cycle - s.first_cycle);
    first = catalog.size();
    for (int k = 0; k < 8; k++) begin
      queue_set((k % 2 == 0) ? new_alike($sformatf("alike %0d", k)) : new_staircase($sformatf("staircase %0d", k)));
    end
    wait_idle(8 * 18000 + 4000, "worst");
    for (int k = first + 1; k < catalog.size(); k++) begin
      $display("WORST interval %s -> %s %0d", catalog[k-1].name, catalog[k].name,
               catalog[k].done_cycle - catalog[k-1].done_cycle);
    end
    $display("FIGURE lanes %0d", LANES);
  endtask
'''
anchor = "  // Random sets of 1, 2, 63, 64 and other sizes in batches of one threshold\n"
assert text.count(anchor) == 1
text = text.replace(anchor, task + "\n" + anchor)
old_case = '      "workload": test_workload();\n'
assert text.count(old_case) == 1
text = text.replace(old_case, old_case + '      "worst": test_worst();\n')
open(sys.argv[2], "w").write(text)
