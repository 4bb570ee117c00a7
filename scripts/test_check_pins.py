import os
import re
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LPF = os.path.join(ROOT, "constraints", "olinda.lpf")
CHECK = os.path.join(ROOT, "scripts", "check_pins.py")


def run_check(lpf, *extra):
    result = subprocess.run([sys.executable, CHECK, "--lpf", str(lpf),
                             "--top", os.path.join(ROOT, "rtl", "top", "olinda_top.v"), *extra],
                            capture_output=True, text=True)
    return result.returncode, result.stdout


def site_of(text, port):
    return re.search(r'LOCATE COMP "%s" SITE "(\w+)";' % re.escape(port), text).group(1)


def broken_copy(tmp_path, edit):
    text = open(LPF).read()
    changed = edit(text)
    assert changed != text
    path = tmp_path / "broken.lpf"
    path.write_text(changed)
    return path


def test_committed_lpf_passes():
    code, output = run_check(LPF)
    assert code == 0, output
    assert "PASS" in output


def test_receive_clock_on_ordinary_pin(tmp_path):
    # swap phy_rxc[0] with its rx_ctl pin, which is not clock capable
    def edit(text):
        clock, control = site_of(text, "phy_rxc[0]"), site_of(text, "phy_rx_ctl[0]")
        text = text.replace('"phy_rxc[0]" SITE "%s"' % clock, '"phy_rxc[0]" SITE "@"')
        text = text.replace('"phy_rx_ctl[0]" SITE "%s"' % control, '"phy_rx_ctl[0]" SITE "%s"' % clock)
        return text.replace('"phy_rxc[0]" SITE "@"', '"phy_rxc[0]" SITE "%s"' % control)
    code, output = run_check(broken_copy(tmp_path, edit))
    assert code == 1
    assert "phy_rxc[0]" in output and "not a PCLKT" in output


def test_chip_pin_in_phy_bank(tmp_path):
    def edit(text):
        return text.replace('"chip_txd[0]" SITE "%s"' % site_of(text, "chip_txd[0]"),
                            '"chip_txd[0]" SITE "AE1"')
    code, output = run_check(broken_copy(tmp_path, edit))
    assert code == 1
    assert "bank 6" in output


def test_pin_used_twice(tmp_path):
    def edit(text):
        return text.replace('"pps" SITE "%s"' % site_of(text, "pps"),
                            '"pps" SITE "%s"' % site_of(text, "ref_10m"))
    code, output = run_check(broken_copy(tmp_path, edit))
    assert code == 1
    assert "is used by" in output


def test_missing_locate(tmp_path):
    def edit(text):
        return re.sub(r'LOCATE COMP "irq_n"[^\n]*\n', "", text)
    code, output = run_check(broken_copy(tmp_path, edit))
    assert code == 1
    assert "irq_n has 0 LOCATE" in output


def test_pin_not_in_package(tmp_path):
    def edit(text):
        return text.replace('"rst_n" SITE "%s"' % site_of(text, "rst_n"), '"rst_n" SITE "ZZ99"')
    code, output = run_check(broken_copy(tmp_path, edit))
    assert code == 1
    assert "not a CABGA756 pin" in output


def test_wrong_standard(tmp_path):
    def edit(text):
        return text.replace('IOBUF PORT "chip_rxc[4]" IO_TYPE=LVCMOS25',
                            'IOBUF PORT "chip_rxc[4]" IO_TYPE=LVCMOS33')
    code, output = run_check(broken_copy(tmp_path, edit))
    assert code == 1
    assert "wanted LVCMOS25" in output and "mixes VCCIO" in output


def test_oscillator_off_pll_input(tmp_path):
    def edit(text):
        osc, tod = site_of(text, "osc_25m"), site_of(text, "tod_rxd")
        text = text.replace('"osc_25m" SITE "%s"' % osc, '"osc_25m" SITE "@"')
        text = text.replace('"tod_rxd" SITE "%s"' % tod, '"tod_rxd" SITE "%s"' % osc)
        return text.replace('"osc_25m" SITE "@"', '"osc_25m" SITE "%s"' % tod)
    code, output = run_check(broken_copy(tmp_path, edit))
    assert code == 1
    assert "not a GPLL input" in output


def test_missing_frequency(tmp_path):
    def edit(text):
        return text.replace('FREQUENCY NET "clk_proc" 62.5 MHz;\n', "")
    code, output = run_check(broken_copy(tmp_path, edit))
    assert code == 1
    assert "no FREQUENCY NET clk_proc" in output


def test_unparsed_line(tmp_path):
    def edit(text):
        return text + 'LOCATE COMP "pps" SIET "A2";\n'
    code, output = run_check(broken_copy(tmp_path, edit))
    assert code == 1
    assert "unparsed" in output


@pytest.mark.parametrize("what", ["lpf", "db"])
def test_missing_file(tmp_path, what):
    if what == "lpf":
        code, output = run_check(tmp_path / "none.lpf")
    else:
        code, output = run_check(LPF, "--db", str(tmp_path / "none.json"))
    assert code == 1
    assert "missing file" in output


def test_pinout_is_current(tmp_path):
    generated = tmp_path / "olinda.lpf"
    subprocess.run([sys.executable, os.path.join(ROOT, "scripts", "make_pinout.py"),
                    "-o", str(generated)], check=True)
    assert generated.read_text() == open(LPF).read()
