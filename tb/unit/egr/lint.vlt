`verilator_config
// the FIFO fill levels are not needed
lint_off -rule PINCONNECTEMPTY -file "*egr_core.v" -match "*_level*"
// the line headers give every word count, so the line's last flag is not used
lint_off -rule UNUSEDSIGNAL -file "*egr_core.v" -match "*line_last*"
// primitive models are behavioural
lint_off -rule UNUSEDPARAM -file "*prim/*"
lint_off -rule UNUSEDSIGNAL -file "*prim/*"
// the skids' flags reset asynchronously from tx_rst, the FIFOs' tx sides synchronously
lint_off -rule SYNCASYNCNET -file "*rtl/egr_core.v" -match "*tx_rst*"
// the core side's reset copy is set asynchronously by core_rst, and the gearbox start samples it
lint_off -rule SYNCASYNCNET -file "*rtl/egr_link.v" -match "*core_rst*"
