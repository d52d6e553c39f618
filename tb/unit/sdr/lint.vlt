`verilator_config
// the level and ready outputs that a crossing does not need are left open on purpose
lint_off -rule PINCONNECTEMPTY -file "*rtl/sdr_stage.v"
// the skids' flags reset asynchronously from core_rst, the rest of the core side synchronously
lint_off -rule SYNCASYNCNET -file "*rtl/sdr_stage.v" -match "*core_rst*"
