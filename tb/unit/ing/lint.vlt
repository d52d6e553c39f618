`verilator_config
// the sweep counts its own taps, so the DELAYF end flag is left open
lint_off -rule PINCONNECTEMPTY -file "*ing_link.v" -match "*CFLAG*"
// primitive models are behavioural: parameters kept for the primitive's port list, delays and random samples
lint_off -rule UNUSEDPARAM -file "*prim/*"
lint_off -rule UNUSEDSIGNAL -file "*prim/*"
lint_off -rule BLKSEQ -file "*prim/*"
lint_off -rule ZERODLY -file "*prim/*"
lint_off -rule WIDTHTRUNC -file "*prim/*"
lint_off -rule WIDTHEXPAND -file "*prim/*"
// the port flops reset asynchronously from read_block, the rest of the read side synchronously
lint_off -rule SYNCASYNCNET -file "*rtl/ing_core.v" -match "*read_block*"
