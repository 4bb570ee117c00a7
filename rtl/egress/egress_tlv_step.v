`default_nettype none

module egress_tlv_step (
    input  wire [95:0] window,
    input  wire [2:0]  offset,
    input  wire [9:0]  position,
    input  wire [9:0]  header_end,
    input  wire        after_pad1,
    input  wire [2:0]  padding_run,
    input  wire        telemetry_seen,
    input  wire [7:0]  telemetry_type,

    output reg         decided,
    output reg  [4:0]  code,
    output reg  [9:0]  decided_at,
    output reg  [9:0]  next_position,
    output reg         next_after_pad1,
    output reg  [2:0]  next_padding_run,
    output wire        is_telemetry,
    output reg         telemetry_found,
    output wire [7:0]  telemetry_length,
    output wire [7:0]  record_count,
    output wire [7:0]  free_slots
);

    localparam [4:0] TLV_OVERRUN = 5'd10;
    localparam [4:0] PAD1_RUN = 5'd11;
    localparam [4:0] PADDING_LONG = 5'd12;
    localparam [4:0] BAD_TELEMETRY_TLV = 5'd13;

    // bytes from the tlv start
    wire [95:0] shifted = window << {offset, 3'b000};
    wire [7:0] kind = shifted[95:88];
    wire [7:0] length = shifted[87:80];
    wire [7:0] version_flags = shifted[79:72];
    assign record_count = shifted[71:64];
    assign free_slots = shifted[63:56];
    assign telemetry_length = length;

    wire [9:0] tlv_end = position + 10'd2 + {2'b00, length};
    wire [9:0] run_pad1 = {7'd0, padding_run} + 10'd1;
    wire [9:0] run_padn = {7'd0, padding_run} + 10'd2 + {2'b00, length};
    wire [12:0] expected_length = 13'd6 + {({1'b0, record_count} + {1'b0, free_slots}), 4'b0000};

    assign is_telemetry = (kind == telemetry_type) && (kind != 8'd4) && (kind != 8'd0);

    always @* begin
        decided = 1'b0;
        code = TLV_OVERRUN;
        decided_at = position;
        next_position = tlv_end;
        next_after_pad1 = 1'b0;
        next_padding_run = 3'd0;
        telemetry_found = 1'b0;

        if (kind == 8'd0) begin
            next_position = position + 10'd1;
            next_after_pad1 = 1'b1;
            next_padding_run = run_pad1[2:0];
            if (after_pad1) begin
                decided = 1'b1;
                code = PAD1_RUN;
            end else if (run_pad1 > 10'd7) begin
                decided = 1'b1;
                code = PADDING_LONG;
            end
        end else if (position + 10'd1 >= header_end) begin
            decided = 1'b1;
            code = TLV_OVERRUN;
        end else if (is_telemetry && telemetry_seen) begin
            decided = 1'b1;
            code = BAD_TELEMETRY_TLV;
        end else if (tlv_end > header_end) begin
            decided = 1'b1;
            code = TLV_OVERRUN;
            decided_at = position + 10'd1;
        end else if (kind == 8'd4) begin
            next_padding_run = run_padn[2:0];
            if (run_padn > 10'd7) begin
                decided = 1'b1;
                code = PADDING_LONG;
                decided_at = position + 10'd1;
            end
        end else if (is_telemetry) begin
            code = BAD_TELEMETRY_TLV;
            if (length < 8'd6) begin
                decided = 1'b1;
                decided_at = position + 10'd1;
            end else if (version_flags[7:4] != 4'd1) begin
                decided = 1'b1;
                decided_at = position + 10'd2;
            end else if ({5'd0, length} != expected_length) begin
                decided = 1'b1;
                decided_at = position + 10'd4;
            end else begin
                telemetry_found = 1'b1;
            end
        end
    end

endmodule

`default_nettype wire
