`verilator_config
// published latencies and drain, fixed by the pipeline structure rather than used by it
lint_off -rule UNUSEDPARAM -file "*rtl/hst_lane.v" -match "*OFFSET_LATENCY*"
lint_off -rule UNUSEDPARAM -file "*rtl/hst_lane.v" -match "*SCAN_LATENCY*"
lint_off -rule UNUSEDPARAM -file "*rtl/hst_lane.v" -match "*DRAIN*"
// the counting pipeline returns no offset
lint_off -rule UNUSEDSIGNAL -file "*rtl/hst_lane.v" -match "*count_result_*"
// only the sign of running + length - end - 1 is needed
lint_off -rule UNUSEDSIGNAL -file "*rtl/hst_pipe.v" -match "*excess*"
