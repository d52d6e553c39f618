`verilator_config
// the FIFO fill levels are not needed, and the event FIFO cannot fill because the core reads every clock
lint_off -rule PINCONNECTEMPTY -file "*egr_core.v" -match "*_level*"
lint_off -rule PINCONNECTEMPTY -file "*egr_core.v" -match "*write_ready*"
// the line and message headers give every word count, so the last flags are not used
lint_off -rule UNUSEDSIGNAL -file "*egr_core.v" -match "*line_last*"
lint_off -rule UNUSEDSIGNAL -file "*egr_core.v" -match "*message_last*"
// primitive models are behavioural
lint_off -rule UNUSEDPARAM -file "*prim/*"
lint_off -rule UNUSEDSIGNAL -file "*prim/*"
// the skids' flags reset asynchronously from tx_rst, the FIFOs' tx sides synchronously
lint_off -rule SYNCASYNCNET -file "*rtl/egr_core.v" -match "*tx_rst*"
// the core side's reset copy is set asynchronously by core_rst, and the gearbox start samples it
lint_off -rule SYNCASYNCNET -file "*rtl/egr_link.v" -match "*core_rst*"
