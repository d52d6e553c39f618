`verilator_config
// the level and ready outputs that a crossing does not need are left open on purpose
lint_off -rule PINCONNECTEMPTY -file "*rtl/sdr_stage.v"
