# Write the patched layout as DEF and its route guides, the inputs of the scratch route session
# (eco/scratch_route.py). The guides are the patch's incremental global route, which routed the touched nets
# around the global routes of every other net.
source $::env(FLOW_DIR)/scripts/load.tcl
read_db $::env(ECO_SCRATCH_INPUT)
write_def $::env(ECO_SCRATCH_DEF)
write_guides $::env(ECO_SCRATCH_GUIDES)
