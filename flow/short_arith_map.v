// A carry chain costs two logic cells for each CCU2C plus a feed-in and a feed-out
// CCU2C that nextpnr adds at pack, so a short $alu is cheaper as ripple logic in
// LUTs. A constant operand (counters, constant compares) leaves far less logic per
// bit than two variable ones, so it has the higher bound.
`ifndef CONSTANT_BOUND
`define CONSTANT_BOUND 16
`endif
`ifndef VARIABLE_BOUND
`define VARIABLE_BOUND 6
`endif

(* techmap_celltype = "$alu" *)
module short_alu (A, B, CI, BI, X, Y, CO);
	parameter A_SIGNED = 0;
	parameter B_SIGNED = 0;
	parameter A_WIDTH = 1;
	parameter B_WIDTH = 1;
	parameter Y_WIDTH = 1;
	parameter _TECHMAP_CONSTMSK_A_ = 0;
	parameter _TECHMAP_CONSTMSK_B_ = 0;

	(* force_downto *)
	input [A_WIDTH-1:0] A;
	(* force_downto *)
	input [B_WIDTH-1:0] B;
	input CI, BI;
	(* force_downto *)
	output [Y_WIDTH-1:0] X, Y, CO;

	localparam CONSTANT_OPERAND = &_TECHMAP_CONSTMSK_A_ || &_TECHMAP_CONSTMSK_B_;
	localparam BOUND = CONSTANT_OPERAND ? `CONSTANT_BOUND : `VARIABLE_BOUND;
	wire _TECHMAP_FAIL_ = Y_WIDTH > BOUND;

	(* force_downto *)
	wire [Y_WIDTH-1:0] a_wide, b_wide;
	\$pos #(.A_SIGNED(A_SIGNED), .A_WIDTH(A_WIDTH), .Y_WIDTH(Y_WIDTH)) a_extend (.A(A), .Y(a_wide));
	\$pos #(.A_SIGNED(B_SIGNED), .A_WIDTH(B_WIDTH), .Y_WIDTH(Y_WIDTH)) b_extend (.A(B), .Y(b_wide));

	(* force_downto *)
	wire [Y_WIDTH-1:0] b_operand = BI ? ~b_wide : b_wide;
	(* force_downto *)
	wire [Y_WIDTH:0] carry;
	assign carry[0] = CI;

	genvar i;
	generate for (i = 0; i < Y_WIDTH; i = i + 1) begin : stage
		assign carry[i + 1] = a_wide[i] & b_operand[i] | carry[i] & (a_wide[i] | b_operand[i]);
	end endgenerate

	assign X = a_wide ^ b_operand;
	assign Y = X ^ carry[Y_WIDTH-1:0];
	assign CO = carry[Y_WIDTH:1];
endmodule
