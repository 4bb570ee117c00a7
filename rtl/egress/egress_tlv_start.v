`default_nettype none

module egress_tlv_start #(
    parameter integer OFFSET = 0
) (
    input  wire [63:0] window,
    input  wire [8:0]  header_end,
    input  wire        telemetry_kind,
    input  wire        odd_word,

    output wire        pad1,
    output wire        padn,
    output wire        telemetry,
    output wire        overrun_here,
    output wire        overrun_after,
    output wire        hmac_misaligned,
    output wire [3:0]  amount,
    output wire [1:0]  fault,
    output wire [9:0]  next_position,
    output wire        stays,
    output wire [6:0]  skip_words,
    output wire        reaches_end,
    output wire        before_end
);

    localparam [9:0] START = OFFSET[9:0];

    wire [7:0] kind = window[63 - 8 * OFFSET -: 8];
    wire [7:0] length = (OFFSET < 7) ? window[55 - 8 * OFFSET -: 8] : 8'd0;
    wire [9:0] tlv_end = START + 10'd2 + {2'd0, length};
    wire [9:0] limit = {1'b0, header_end};

    // bytes past a start's fields are not looked at
    wire unused_window = &{1'b0, window};

    assign pad1 = (kind == 8'd0);
    assign padn = (kind == 8'd4);
    assign telemetry = telemetry_kind;
    assign overrun_here = (START + 10'd1 >= limit);
    assign overrun_after = (tlv_end > limit);

    // an hmac tlv must start 8n bytes into the srh, and odd_word says the window's first
    // word is an odd number of words past the srh start
    assign hmac_misaligned = (kind == 8'd5) && !telemetry &&
                             ((START[1:0] != 2'd0) || (odd_word ^ START[2]));
    assign amount = (length > 8'd5) ? 4'd8 : length[3:0] + 4'd2;
    assign next_position = pad1 ? START + 10'd1 : tlv_end;
    assign stays = (next_position[9:2] == 8'd0);
    assign skip_words = next_position[8:2] - 7'd1;
    assign reaches_end = (next_position >= limit);
    assign before_end = (START < limit);

    // telemetry fields only fit the window for a start in the first word
    generate
        if (OFFSET < 4) begin : fields
            wire [7:0]  version_flags = window[47 - 8 * OFFSET -: 8];
            wire [7:0]  records = window[39 - 8 * OFFSET -: 8];
            wire [7:0]  free = window[31 - 8 * OFFSET -: 8];
            wire [12:0] expected = 13'd6 + {({1'b0, records} + {1'b0, free}), 4'b0000};

            // the flags nibble is not checked
            wire unused_flags = &{1'b0, version_flags[3:0]};

            assign fault = (length < 8'd6) ? 2'd1 :
                           (version_flags[7:4] != 4'd1) ? 2'd2 :
                           ({5'd0, length} != expected) ? 2'd3 : 2'd0;
        end else begin : no_fields
            // a telemetry tlv that starts here and ends by the window's end is too short
            assign fault = (length < 8'd6) ? 2'd1 : 2'd0;
        end
    endgenerate

endmodule

`default_nettype wire
