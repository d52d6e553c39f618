`verilator_config
// intermediate sums and products are wider than the bits taken from them
lint_off -rule UNUSEDSIGNAL -file "*rtl/prs_*.v" -match "Bits of signal are not used*"
