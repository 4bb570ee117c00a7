`default_nettype none

// spi_cs_n clears the shift register and is also synchronized into clk_proc,
// where its rising edge ends a transaction
/* verilator lint_off SYNCASYNCNET */
module spi_slave #(
    parameter [23:0] SLOT_BASE = 24'h200000,
    parameter [23:0] SLOT_END  = 24'h208000
) (
    input  wire        spi_sck,
    input  wire        spi_cs_n,
    input  wire        spi_mosi,
    output wire        spi_miso,
    output wire        spi_miso_oe,

    input  wire        clk,
    input  wire        rst,
    output wire        rb_req,
    output wire        rb_we,
    output wire [23:0] rb_addr,
    output wire [31:0] rb_wdata,
    input  wire        rb_ack,
    input  wire [31:0] rb_rdata
);

    localparam [1:0] HEADER = 2'd0;
    localparam [1:0] DUMMY  = 2'd1;
    localparam [1:0] DATA   = 2'd2;
    localparam [1:0] IGNORE = 2'd3;

    // shift register in spi_sck, cleared by spi_cs_n high
    reg [1:0]  phase;
    reg [4:0]  count;
    reg [30:0] shift;
    reg        write_cmd;
    reg [23:0] addr;

    // power-up values match the deselected state, because spi_cs_n may be
    // high from the start without an edge
    initial begin
        phase     = HEADER;
        count     = 5'd0;
        shift     = 31'd0;
        write_cmd = 1'b0;
        addr      = 24'd0;
    end

    wire [31:0] word    = {shift, spi_mosi};
    wire [7:0]  command = word[7:0];

    always @(posedge spi_sck or posedge spi_cs_n)
        if (spi_cs_n) begin
            phase     <= HEADER;
            count     <= 5'd0;
            shift     <= 31'd0;
            write_cmd <= 1'b0;
            addr      <= 24'd0;
        end else begin
            shift <= word[30:0];
            count <= count + 5'd1;
            case (phase)
                HEADER: begin
                    if (count == 5'd7) begin
                        write_cmd <= command == 8'h02;
                        if (command != 8'h02 && command != 8'h0B)
                            phase <= IGNORE;
                    end
                    if (count == 5'd31) begin
                        addr  <= word[23:0];
                        phase <= write_cmd ? DATA : DUMMY;
                    end
                end
                DUMMY:
                    if (count == 5'd7) begin
                        count <= 5'd0;
                        phase <= DATA;
                    end
                DATA:
                    if ((write_cmd && count == 5'd31) || (!write_cmd && count == 5'd23))
                        addr <= addr + 24'd4;
                default: ;
            endcase
        end

    // requests to clk_proc: a held word and a toggle; these flops are not cleared
    // by spi_cs_n, so a deselect can neither fake a request nor change one in flight.
    // a read fetches each word eight bits before its first bit is sent
    wire header_read = phase == HEADER && count == 5'd31 && !write_cmd;
    wire data_write  = phase == DATA && write_cmd && count == 5'd31;
    wire look_ahead  = phase == DATA && !write_cmd && count == 5'd23;

    reg        req_toggle;
    reg        req_write;
    reg [23:0] req_addr;
    reg [31:0] req_wdata;

    initial begin
        req_toggle = 1'b0;
        req_write  = 1'b0;
        req_addr   = 24'd0;
        req_wdata  = 32'd0;
    end

    always @(posedge spi_sck)
        if (header_read || data_write || look_ahead) begin
            req_toggle <= !req_toggle;
            req_write  <= data_write;
            req_addr   <= header_read ? word[23:0] : look_ahead ? addr + 24'd4 : addr;
            req_wdata  <= word;
        end

    // read data out on the falling edge
    reg [31:0] read_data;
    reg [31:0] out;

    initial out = 32'd0;

    always @(negedge spi_sck or posedge spi_cs_n)
        if (spi_cs_n)
            out <= 32'd0;
        else if (phase == DATA && !write_cmd && count == 5'd0)
            out <= read_data;
        else
            out <= {out[30:0], 1'b0};

    assign spi_miso    = out[31];
    assign spi_miso_oe = !spi_cs_n;

    // clk_proc side; the synchronizers run through reset so that a request made
    // during reset is dropped rather than seen when the reset ends
    (* async_reg = "true" *) reg toggle_sync1, toggle_sync2;
    (* async_reg = "true" *) reg select_sync1, select_sync2;
    reg toggle_seen, select_seen;

    initial begin
        toggle_sync1 = 1'b0;
        toggle_sync2 = 1'b0;
        toggle_seen  = 1'b0;
        select_sync1 = 1'b1;
        select_sync2 = 1'b1;
        select_seen  = 1'b1;
    end

    always @(posedge clk) begin
        toggle_sync1 <= req_toggle;
        toggle_sync2 <= toggle_sync1;
        toggle_seen  <= toggle_sync2;
        select_sync1 <= spi_cs_n;
        select_sync2 <= select_sync1;
        select_seen  <= select_sync2;
    end

    wire request = toggle_sync2 != toggle_seen;
    wire ended   = select_sync2 && !select_seen;
    wire started = !select_sync2 && select_seen;

    // a look-ahead past the last slot word sent has overwritten SID_STAGE, so at
    // the end of such a transaction the last slot word sent is read again
    reg        busy;
    reg        bus_req;
    reg        bus_we;
    reg [23:0] bus_addr;
    reg [31:0] bus_wdata;
    reg        restore;
    reg        restore_pending;
    reg [1:0]  fetches;
    reg [23:0] fetch_last, fetch_before;
    reg        resp_toggle;

    wire last_in_slots   = fetch_last >= SLOT_BASE && fetch_last < SLOT_END;
    wire before_in_slots = fetch_before >= SLOT_BASE && fetch_before < SLOT_END;

    always @(posedge clk or posedge rst)
        if (rst) begin
            busy            <= 1'b0;
            bus_req         <= 1'b0;
            bus_we          <= 1'b0;
            bus_addr        <= 24'd0;
            bus_wdata       <= 32'd0;
            restore         <= 1'b0;
            restore_pending <= 1'b0;
            fetches         <= 2'd0;
            fetch_last      <= 24'd0;
            fetch_before    <= 24'd0;
            read_data       <= 32'd0;
        end else begin
            bus_req <= 1'b0;

            if (started)
                fetches <= 2'd0;
            if (ended && fetches == 2'd2 && last_in_slots && before_in_slots)
                restore_pending <= 1'b1;

            if (request) begin
                busy      <= 1'b1;
                bus_req   <= 1'b1;
                bus_we    <= req_write;
                bus_addr  <= req_addr;
                bus_wdata <= req_wdata;
                restore   <= 1'b0;
                if (!req_write) begin
                    fetches      <= (fetches == 2'd2) ? 2'd2 : fetches + 2'd1;
                    fetch_last   <= req_addr;
                    fetch_before <= fetch_last;
                end
            end else if (restore_pending && !busy) begin
                busy            <= 1'b1;
                bus_req         <= 1'b1;
                bus_we          <= 1'b0;
                bus_addr        <= fetch_before;
                restore         <= 1'b1;
                restore_pending <= 1'b0;
            end

            if (rb_ack) begin
                busy <= 1'b0;
                if (!bus_we && !restore)
                    read_data <= rb_rdata;
            end
        end

    // answered requests, for the testbench; one dropped in reset counts as answered
    initial resp_toggle = 1'b0;

    always @(posedge clk)
        if (rst)
            resp_toggle <= toggle_sync2;
        else if (rb_ack && !restore)
            resp_toggle <= !resp_toggle;

    assign rb_req   = bus_req;
    assign rb_we    = bus_we;
    assign rb_addr  = bus_addr;
    assign rb_wdata = bus_wdata;

    // resp_toggle is compared with req_toggle by the testbench
    /* verilator lint_off UNUSEDSIGNAL */
    wire unused = resp_toggle;
    /* verilator lint_on UNUSEDSIGNAL */

endmodule
/* verilator lint_on SYNCASYNCNET */

`default_nettype wire
