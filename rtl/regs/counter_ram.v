`default_nettype none

// counters in block ram with a three-stage read-modify-write; the two writes still
// in flight when a read leaves the ram are forwarded over it, so back-to-back
// updates of one counter are never lost. a nonzero SPLIT breaks the carry there,
// and a clear writes the increment in place of the sum
module counter_ram #(
    parameter ADDR_BITS = 12,
    parameter WIDTH     = 72,
    parameter SPLIT     = 40,
    parameter CODED     = 0
) (
    input  wire                 clk,
    input  wire                 rst,

    input  wire                 op_valid,
    input  wire                 op_read,
    input  wire                 op_clear,
    input  wire [ADDR_BITS-1:0] op_addr,
    input  wire                 op_coded,
    input  wire [WIDTH-1:0]     op_inc,

    output reg                  read_valid,
    output reg  [WIDTH-1:0]     read_value
);

    (* ram_style = "block", no_rw_check *)
    reg [WIDTH-1:0] mem [0:(1 << ADDR_BITS)-1];

    integer word_index;
    initial
        for (word_index = 0; word_index < (1 << ADDR_BITS); word_index = word_index + 1)
            mem[word_index] = {WIDTH{1'b0}};

    // read
    reg                 r_valid, r_read, r_clear, r_coded;
    reg                 m_valid, w_valid, x_valid;
    reg [ADDR_BITS-1:0] r_addr;
    reg [WIDTH-1:0]     r_inc;
    reg [WIDTH-1:0]     ram_q;

    // The valid bits of the pipeline have no reset, so the updates in flight at a
    // reset are still written. Their accumulators have already restarted, and the
    // sources issue no op while in reset. Only the read result is reset.
    reg r_host, m_host;

    initial begin
        r_valid = 1'b0;
        m_valid = 1'b0;
        w_valid = 1'b0;
        x_valid = 1'b0;
    end

    always @(posedge clk)
        r_valid <= op_valid;

    always @(posedge clk or posedge rst)
        if (rst) begin
            r_host <= 1'b0;
            m_host <= 1'b0;
        end else begin
            r_host <= op_valid && op_read;
            m_host <= r_host;
        end

    always @(posedge clk) begin
        r_read  <= op_read;
        r_clear <= op_clear;
        r_coded <= op_coded;
        r_addr  <= op_addr;
        r_inc   <= op_inc;
    end

    always @(posedge clk)
        ram_q <= mem[r_addr];

    // An increment marked coded holds in its low CODED bits the state of an xnor
    // shift register of that width (the counters' narrow accumulators), which is
    // turned back into a number here, a stage before the adder.
    wire [WIDTH-1:0] r_increment;

    generate
        if (CODED == 0) begin : g_plain
            assign r_increment = r_inc;

            wire unused = &{1'b0, r_coded};
        end else begin : g_coded
            localparam integer TAP = CODED == 6 ? 4 : 2;

            function [CODED-1:0] step;
                input [CODED-1:0] state;
                step = {state[CODED-2:0], ~(state[CODED-1] ^ state[TAP])};
            endfunction

            // the number of every state, as a table of constants
            function [CODED-1:0] number;
                input [CODED-1:0] state;
                reg   [CODED-1:0] walk;
                integer n;
                begin
                    number = {CODED{1'b0}};
                    walk   = {CODED{1'b0}};
                    for (n = 0; n < (1 << CODED) - 1; n = n + 1) begin
                        if (walk == state)
                            number = n[CODED-1:0];
                        walk = step(walk);
                    end
                end
            endfunction

            wire [CODED-1:0] numbers [0:(1 << CODED) - 1];

            genvar entry;
            for (entry = 0; entry < (1 << CODED); entry = entry + 1) begin : g_number
                localparam [CODED-1:0] STATE = entry[CODED-1:0];

                assign numbers[entry] = number(STATE);
            end

            assign r_increment = r_coded ? {r_inc[WIDTH-1:CODED], numbers[r_inc[CODED-1:0]]} : r_inc;
        end
    endgenerate

    // modify
    reg                 m_read, m_clear;
    reg [ADDR_BITS-1:0] m_addr;
    reg [WIDTH-1:0]     m_inc;
    reg [ADDR_BITS-1:0] w_addr, x_addr;
    reg [WIDTH-1:0]     w_data, x_data;

    always @(posedge clk) begin
        m_valid <= r_valid;
        m_read  <= r_read;
        m_clear <= r_clear;
        m_addr  <= r_addr;
        m_inc   <= r_increment;
    end

    // A read that meets the write of its own word at one edge is undefined in the
    // EBR. Simulation gives an unknown word there, the two-state Verilator the
    // inverted old word, and the forwarding must hide it.
`ifdef SYNTHESIS
    wire [WIDTH-1:0] ram_word = ram_q;
`else
    reg met_write = 1'b0;

    always @(posedge clk)
        met_write <= w_valid && w_addr == r_addr;

`ifdef VERILATOR
    wire [WIDTH-1:0] ram_word = met_write ? ~ram_q : ram_q;
`else
    wire [WIDTH-1:0] ram_word = met_write ? {WIDTH{1'bx}} : ram_q;
`endif
`endif

    wire [WIDTH-1:0] old = (w_valid && w_addr == m_addr) ? w_data :
                           (x_valid && x_addr == m_addr) ? x_data : ram_word;
    wire [WIDTH-1:0] sum;

    generate
        if (SPLIT == 0) begin : g_whole
            assign sum = old + m_inc;
        end else begin : g_split
            assign sum = {old[WIDTH-1:SPLIT] + m_inc[WIDTH-1:SPLIT], old[SPLIT-1:0] + m_inc[SPLIT-1:0]};
        end
    endgenerate

    // write
    always @(posedge clk or posedge rst)
        if (rst)
            read_valid <= 1'b0;
        else
            read_valid <= m_host;

    always @(posedge clk) begin
        w_valid    <= m_valid && !m_read;
        x_valid    <= w_valid;
        w_addr     <= m_addr;
        w_data     <= m_clear ? m_inc : sum;
        x_addr     <= w_addr;
        x_data     <= w_data;
        read_value <= old;
    end

    always @(posedge clk)
        if (w_valid)
            mem[w_addr] <= w_data;

endmodule

`default_nettype wire
