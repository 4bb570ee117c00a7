import os
import re
import subprocess

FLOW = os.path.dirname(os.path.abspath(__file__))
MAP = os.path.join(FLOW, "short_arith_map.v")

# every $alu form that alumacc makes in the design: sums, differences, signed and
# unsigned compares, constant operands, and one of each kind above its bound
DESIGN = """
module arith (input [5:0] a, input signed [5:0] b, input [9:0] c, input signed [5:0] d,
              input [19:0] e, input [7:0] f, output [100:0] y);
    wire [5:0] sum = a + c[5:0];
    wire [5:0] difference = c[5:0] - a;
    wire less_signed = d < b;
    wire at_least = c[5:0] >= a;
    wire [5:0] signed_difference = d - b;
    wire [5:0] signed_sum = b + d;
    wire [5:0] increment = a + 6'd1;
    wire less_constant = c < 10'd517;
    wire [15:0] count = e[15:0] + 16'd3;
    wire [19:0] long_count = e + 20'd1;
    wire [7:0] long_sum = f + a;
    assign y = {sum, difference, less_signed, at_least, signed_difference, signed_sum,
                increment, less_constant, count, long_count, long_sum};
endmodule
"""


def prove(tmp_path, map_file):
    design = tmp_path / "arith.v"
    design.write_text(DESIGN)
    script = (f"read_verilog {design}; proc; opt; alumacc; opt; select -count t:$alu; "
              f"equiv_opt -assert techmap -map {map_file}; "
              f"techmap -map {map_file}; select -count t:$alu")
    result = subprocess.run(["yosys", "-p", script], capture_output=True, text=True,
                            env=dict(os.environ, TMPDIR=os.environ.get("TMPDIR", "/tmp")))
    counts = [int(count) for count in re.findall(r"(\d+) objects", result.stdout)]
    return result.returncode, counts, result.stdout + result.stderr


def test_short_alus_map_to_equivalent_logic(tmp_path):
    code, counts, output = prove(tmp_path, MAP)
    assert code == 0, output[-2000:]
    assert "Equivalence successfully proven" in output
    # the signed compare shares the signed difference, and the 20-bit count and the
    # 8-bit sum of two variables stay on the carry chain
    assert counts == [9, 2], counts


def test_a_wrong_carry_fails_the_proof(tmp_path):
    wrong = tmp_path / "wrong_map.v"
    text = open(MAP).read()
    assert "carry[i] & (a_wide[i] | b_operand[i])" in text
    wrong.write_text(text.replace("carry[i] & (a_wide[i] | b_operand[i])",
                                  "carry[i] & (a_wide[i] & b_operand[i])"))
    code, _, output = prove(tmp_path, wrong)
    assert code != 0
    assert "Equivalence successfully proven" not in output
