`default_nettype none

module clk_reset #(
    parameter CAPTURE_CPHASE = 3,
    parameter CAPTURE_FPHASE = 2
) (
    input  wire ref_clk,
    input  wire rst_n_pin,

    output wire core_clk,
    output wire sdram_clk,
    output wire sdram_capture_clk,
    output wire tx_eclk,

    input  wire core_rst_request,
    input  wire sdram_rst_request,

    output wire power_on_rst,
    output wire board_rst,
    output wire core_rst,
    output wire sdram_rst,
    output wire sdram_rst_set,
    output wire sdram_rst_early,
    output wire tx_pll_locked
);

    wire core_locked;
    wire sdram_locked;

    // PLL sites are BEL attributes, because nextpnr-ecp5 takes an LPF LOCATE
    // on a PLL without an error and then ignores it

    // core pll, vco 630 MHz
    (* BEL = "X2/Y94/EHXPLL_LL" *)
    (* FREQUENCY_PIN_CLKI = "100" *)
    (* FREQUENCY_PIN_CLKOP = "90" *)
    (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *) (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
    EHXPLLL #(
        .PLLRST_ENA("DISABLED"),
        .INTFB_WAKE("DISABLED"),
        .STDBY_ENABLE("DISABLED"),
        .DPHASE_SOURCE("DISABLED"),
        .OUTDIVIDER_MUXA("DIVA"),
        .OUTDIVIDER_MUXB("DIVB"),
        .OUTDIVIDER_MUXC("DIVC"),
        .OUTDIVIDER_MUXD("DIVD"),
        .CLKI_DIV(10),
        .CLKOP_ENABLE("ENABLED"),
        .CLKOP_DIV(7),
        .CLKOP_CPHASE(3),
        .CLKOP_FPHASE(0),
        .FEEDBK_PATH("CLKOP"),
        .CLKFB_DIV(9)
    ) core_pll (
        .RST(1'b0),
        .STDBY(1'b0),
        .CLKI(ref_clk),
        .CLKOP(core_clk),
        .CLKFB(core_clk),
        .CLKINTFB(),
        .PHASESEL0(1'b0),
        .PHASESEL1(1'b0),
        .PHASEDIR(1'b1),
        .PHASESTEP(1'b1),
        .PHASELOADREG(1'b1),
        .PLLWAKESYNC(1'b0),
        .ENCLKOP(1'b0),
        .LOCK(core_locked)
    );

    // sdram pll, vco 625 MHz. CLKOS lags CLKOP by CPHASE and FPHASE / 8 vco periods beyond CLKOP's
    // own setting, here 1.25 periods (2.0 ns), the centre of the read window for a READ_LATENCY of 5.
    (* BEL = "X1/Y4/EHXPLL_UL" *)
    (* FREQUENCY_PIN_CLKI = "100" *)
    (* FREQUENCY_PIN_CLKOP = "125" *)
    (* FREQUENCY_PIN_CLKOS = "125" *)
    (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *) (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
    EHXPLLL #(
        .PLLRST_ENA("DISABLED"),
        .INTFB_WAKE("DISABLED"),
        .STDBY_ENABLE("DISABLED"),
        .DPHASE_SOURCE("DISABLED"),
        .OUTDIVIDER_MUXA("DIVA"),
        .OUTDIVIDER_MUXB("DIVB"),
        .OUTDIVIDER_MUXC("DIVC"),
        .OUTDIVIDER_MUXD("DIVD"),
        .CLKI_DIV(4),
        .CLKOP_ENABLE("ENABLED"),
        .CLKOP_DIV(5),
        .CLKOP_CPHASE(2),
        .CLKOP_FPHASE(0),
        .CLKOS_ENABLE("ENABLED"),
        .CLKOS_DIV(5),
        .CLKOS_CPHASE(CAPTURE_CPHASE),
        .CLKOS_FPHASE(CAPTURE_FPHASE),
        .FEEDBK_PATH("CLKOP"),
        .CLKFB_DIV(5)
    ) sdram_pll (
        .RST(1'b0),
        .STDBY(1'b0),
        .CLKI(ref_clk),
        .CLKOP(sdram_clk),
        .CLKOS(sdram_capture_clk),
        .CLKFB(sdram_clk),
        .CLKINTFB(),
        .PHASESEL0(1'b0),
        .PHASESEL1(1'b0),
        .PHASEDIR(1'b1),
        .PHASESTEP(1'b1),
        .PHASELOADREG(1'b1),
        .PLLWAKESYNC(1'b0),
        .ENCLKOP(1'b0),
        .ENCLKOS(1'b0),
        .LOCK(sdram_locked)
    );

    // egress pll, vco 600 MHz
    (* BEL = "X125/Y4/EHXPLL_UR" *)
    (* FREQUENCY_PIN_CLKI = "100" *)
    (* FREQUENCY_PIN_CLKOP = "300" *)
    (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *) (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
    EHXPLLL #(
        .PLLRST_ENA("DISABLED"),
        .INTFB_WAKE("DISABLED"),
        .STDBY_ENABLE("DISABLED"),
        .DPHASE_SOURCE("DISABLED"),
        .OUTDIVIDER_MUXA("DIVA"),
        .OUTDIVIDER_MUXB("DIVB"),
        .OUTDIVIDER_MUXC("DIVC"),
        .OUTDIVIDER_MUXD("DIVD"),
        .CLKI_DIV(1),
        .CLKOP_ENABLE("ENABLED"),
        .CLKOP_DIV(2),
        .CLKOP_CPHASE(1),
        .CLKOP_FPHASE(0),
        .FEEDBK_PATH("CLKOP"),
        .CLKFB_DIV(3)
    ) tx_pll (
        .RST(1'b0),
        .STDBY(1'b0),
        .CLKI(ref_clk),
        .CLKOP(tx_eclk),
        .CLKFB(tx_eclk),
        .CLKINTFB(),
        .PHASESEL0(1'b0),
        .PHASESEL1(1'b0),
        .PHASEDIR(1'b1),
        .PHASESTEP(1'b1),
        .PHASELOADREG(1'b1),
        .PLLWAKESYNC(1'b0),
        .ENCLKOP(1'b0),
        .LOCK(tx_pll_locked)
    );

    // power-on reset holds the register file until the core pll first locks
    reg [2:0] power_on_sync = 3'b111;
    reg       seen_lock = 1'b0;
    always @(posedge core_clk) begin
        if (core_locked)
            seen_lock <= 1'b1;
        power_on_sync <= {power_on_sync[1:0], ~seen_lock};
    end
    assign power_on_rst = power_on_sync[2];

    // board reset pin, filtered
    // A low level resets the card only after eight core_clk samples in a
    // row, so a glitch shorter than seven periods (77 ns) is ignored. The
    // release is not filtered and keeps its three edges.
    reg [1:0] pin_sync = 2'b00;
    reg [2:0] pin_run = 3'd0;
    reg       board_hold = 1'b1;
    always @(posedge core_clk) begin
        pin_sync <= {pin_sync[0], rst_n_pin};
        if (pin_sync[1]) begin
            pin_run <= 3'd0;
            board_hold <= 1'b0;
        end else if (pin_run != 3'd7) begin
            pin_run <= pin_run + 3'd1;
        end else begin
            board_hold <= 1'b1;
        end
    end
    assign board_rst = board_hold;

    // domain resets, asserted asynchronously and released on their own clock
    wire core_rst_async = ~core_locked | board_rst | core_rst_request | power_on_rst;
    reg [2:0] core_sync = 3'b111;
    always @(posedge core_clk or posedge core_rst_async) begin
        if (core_rst_async)
            core_sync <= 3'b111;
        else
            core_sync <= {core_sync[1:0], 1'b0};
    end
    assign core_rst = core_sync[2];

    wire sdram_rst_async = ~sdram_locked | board_rst | sdram_rst_request | power_on_rst;
    reg [2:0] sdram_sync = 3'b111;
    always @(posedge sdram_clk or posedge sdram_rst_async) begin
        if (sdram_rst_async)
            sdram_sync <= 3'b111;
        else
            sdram_sync <= {sdram_sync[1:0], 1'b0};
    end
    assign sdram_rst = sdram_sync[2];
    assign sdram_rst_set = sdram_rst_async;
    assign sdram_rst_early = sdram_sync[1];

endmodule

`default_nettype wire
