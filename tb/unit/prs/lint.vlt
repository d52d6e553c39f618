`verilator_config
// intermediate sums and products are wider than the bits taken from them
lint_off -rule UNUSEDSIGNAL -file "*rtl/prs_*.v" -match "Bits of signal are not used*"
// flops at the unit's ports reset asynchronously, the others synchronously, from one reset copy
lint_off -rule SYNCASYNCNET -file "*rtl/prs_*.v"
