`timescale 1ns / 1ps
`default_nettype none

module pll_model_tb;

    reg  osc = 1'b0;
    wire clk_tx;
    wire clk_proc;
    wire lock;

    // 25 MHz, 40 ppm slow
    always #(20.0 * 1.00004) osc = !osc;

    EHXPLLL #(
        .CLKI_DIV     (1),
        .CLKFB_DIV    (5),
        .FEEDBK_PATH  ("CLKOP"),
        .CLKOP_ENABLE ("ENABLED"),
        .CLKOP_DIV    (5),
        .CLKOP_CPHASE (4),
        .CLKOS_ENABLE ("ENABLED"),
        .CLKOS_DIV    (10),
        .CLKOS_CPHASE (9)
    ) dut (
        .CLKI (osc), .CLKFB (clk_tx),
        .PHASESEL1 (1'b0), .PHASESEL0 (1'b0), .PHASEDIR (1'b0), .PHASESTEP (1'b0),
        .PHASELOADREG (1'b0), .STDBY (1'b0), .PLLWAKESYNC (1'b0), .RST (1'b0),
        .ENCLKOP (1'b0), .ENCLKOS (1'b0), .ENCLKOS2 (1'b0), .ENCLKOS3 (1'b0),
        .CLKOP (clk_tx), .CLKOS (clk_proc), .CLKOS2 (), .CLKOS3 (),
        .LOCK (lock), .INTLOCK (), .REFCLK (), .CLKINTFB ()
    );

    integer  errors = 0;
    integer  tx_edges = 0;
    integer  proc_edges = 0;
    realtime t_lock;
    realtime t_start;

    always @(posedge clk_tx)
        if (lock)
            tx_edges = tx_edges + 1;

    always @(posedge clk_proc)
        if (lock)
            proc_edges = proc_edges + 1;

    initial begin
        @(posedge lock);
        t_lock = $realtime;
        if (t_lock > 2000.0) begin
            errors = errors + 1;
            $display("FAIL lock after %0.1f ns", t_lock);
        end

        // count edges over 100 us after lock
        @(posedge clk_tx);
        t_start = $realtime;
        tx_edges = 0;
        proc_edges = 0;
        #100000;
        $display("lock %0.1f ns, clk_tx %0d edges, clk_proc %0d edges in 100 us", t_lock, tx_edges, proc_edges);
        if (tx_edges < 12499 || tx_edges > 12501) begin
            errors = errors + 1;
            $display("FAIL clk_tx frequency");
        end
        if (proc_edges < 6249 || proc_edges > 6251) begin
            errors = errors + 1;
            $display("FAIL clk_proc frequency");
        end
        if (errors == 0)
            $display("PASS pll_model_tb");
        else
            $display("FAIL pll_model_tb, %0d errors", errors);
        $finish;
    end

endmodule

`default_nettype wire
