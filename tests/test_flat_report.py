import hashlib
import os
import pathlib
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "flat"


def run(results, sdc, out, testbench="testbench"):
    command = [sys.executable, str(ROOT / "flow" / "flat_report.py"), "--results", str(CASES / results),
               "--sdc", str(CASES / sdc), "--testbench", str(CASES / testbench), "--out", str(out)]
    result = subprocess.run(command, capture_output=True, text=True, timeout=60)
    failures = [line for line in result.stdout.splitlines() if line.startswith("FAIL")]
    return result, failures


def test_good_inputs_pass(tmp_path):
    result, failures = run("good", "sdc_reasoned", tmp_path)
    assert result.returncode == 0, result.stdout + result.stderr
    assert not failures
    assert "flat timing: PASS, 69 figures" in result.stdout
    for session in ("func SS", "func FF", "shift SS", "shift FF"):
        assert f"PASS  worst setup {session} " in result.stdout
        assert f"PASS  worst hold {session} " in result.stdout
        assert f"PASS  lane exceptions {session} " in result.stdout
    crossings = (tmp_path / "crossings.rst").read_text()
    assert "   * - clk_q to clk_h" in crossings
    assert "Every one of the 24 slacks is non-negative." in crossings
    assert "They hold no false path and no clock group among clk_f, clk_h and clk_q" in crossings
    assert "defined on ``u_clocks/u_div_q_buf/u_cell/Y``" in crossings
    assert "at commit 2073316, from a clean working tree" in crossings
    digest = hashlib.sha256((CASES / "sdc_reasoned" / "stacker_func.sdc").read_bytes()).hexdigest()
    assert f"     - {digest[:12]}" in crossings
    assert "Each bus is held for two clk_q cycles" in crossings
    assert "     - setup 2, hold 2" in crossings
    assert "testbench/lane_buses.sv ``tap_bus_held``" in crossings
    assert "asynchronous input rst_n, hold only, bounded by set_max_delay 3500" in crossings
    # every one of the 24 figures names its own path
    assert crossings.count("``u_clocks/rst_f$_SDFFE_PP1P_/QN``") == 4
    targets = (tmp_path / "clock_targets.txt").read_text()
    assert "PASS  insertion clk_q lane flops SS" in targets
    # session slacks and the lane's exceptions with their reasons
    assert "no endpoint is below 0 ps" in crossings
    assert "Endpoints below 0 ps" not in crossings
    assert "   * - sdc/lane_func.sdc:16\n     - ``set_multicycle_path -setup 2 -from $top_buses``\n" in crossings
    assert "     - 108 in each of 8 lanes\n     - clk_q\n     - Each bus is held for two clk_q cycles" in crossings
    assert ("     - shift SS, shift FF\n     - 2136 in each of 8 lanes\n     - none\n"
            "     - With scan_en at 1") in crossings
    assert "timed there as single-cycle paths" not in crossings


def test_negative_worst_slack_is_listed(tmp_path):
    result, failures = run("negative_worst", "sdc_reasoned", tmp_path)
    assert result.returncode == 1
    assert len(failures) == 2, result.stdout
    assert any("worst setup func SS" in line and "-74.9 ps" in line and "3 endpoints below 0 ps" in line
               for line in failures)
    assert any("worst hold func FF" in line and "-8.0 ps" in line for line in failures)
    crossings = (tmp_path / "crossings.rst").read_text()
    assert ("2 of the 8 worst slacks are negative: func setup at SS, -74.9 ps over 3 endpoints; "
            "func hold at FF, -8.0 ps over 1 endpoint.") in crossings
    assert ("   * - func\n     - SS\n     - setup\n     - -61.3\n     - clk_q to clk_q\n"
            "     - ``u_taps/u_bus/bus[12]$_DFFE_PP_/QN``\n"
            "     - ``u_lane4/u_regs/tap0_shadow[12]$_SDFFE_PN0P_/D``") in crossings
    assert "     - ``u_lane3/u_loader/cal_word[3]$_SDFFE_PN0P_/D``" in crossings


def test_negative_slack_is_listed(tmp_path):
    result, _ = run("negative_slack", "sdc_reasoned", tmp_path)
    assert result.returncode == 1
    crossings = (tmp_path / "crossings.rst").read_text()
    assert "1 of the 24 slacks is negative: clk_q to clk_h hold at FF, -12.4 ps." in crossings


@pytest.mark.parametrize("case, sdc, testbench, words", [
    ("negative_slack", "sdc_reasoned", "testbench", "crossing clk_q->clk_h hold FF                -12.4 ps"),
    ("insertion", "sdc_reasoned", "testbench", "insertion clk_q lane flops SS                712.0 ps  <= 700 ps"),
    ("skew", "sdc_reasoned", "testbench", "skew clk_f top flops SS                       91.0 ps  <= 80 ps"),
    ("missing_section", "sdc_reasoned", "testbench", "section latency.clk_h.lanes is missing"),
    ("malformed", "sdc_reasoned", "testbench", "func_FF.json                           unusable    (not readable JSON"),
    ("missing_input", "sdc_reasoned", "testbench", "shift_FF.json                          unusable    (missing)"),
    ("revision", "sdc_reasoned", "testbench", "commit of the sessions                         2 seen  one"),
    ("divided_clock", "sdc_reasoned", "testbench", "wrong  divide by 2 at u_clocks/u_div_h_buf"),
    ("good", "sdc_unreasoned", "testbench", "set_multicycle_path -setup 2 -from $cfg_buses has no comment above it"),
    ("good", "sdc_false_path", "testbench", "false path among clk_f, clk_h and clk_q (clk_h to clk_q)"),
    ("good", "sdc_false_path", "testbench", "sdc_false_path/stacker_func.sdc changed after the session"),
    ("good", "sdc_clock_groups", "testbench", "clock groups separate clk_f, clk_h and clk_q"),
    ("good", "sdc_unclassified", "testbench", "a false path with -through names no clock pair"),
    ("good", "sdc_in_block", "testbench", "holds a timing exception inside a block"),
    ("good", "sdc_reasoned", "testbench_partial", "no labelled assertion in"),
    ("negative_worst", "sdc_reasoned", "testbench", "worst hold func FF                            -8.0 ps  >= 0 ps"),
    ("endpoints_missing", "sdc_reasoned", "testbench", "worst setup func SS                           no list"),
    ("endpoints_unparsable", "sdc_reasoned", "testbench", "endpoints[0].slack is not a number"),
    ("endpoints_short", "sdc_reasoned", "testbench", "violations.hold lists 1 of 3 endpoints"),
    ("endpoints_uncounted", "sdc_reasoned", "testbench", "violations.setup does not start at the worst slack"),
    ("lane_exception_missing", "sdc_reasoned", "testbench", "not applied: sdc_reasoned/lane_func.sdc:17"),
    ("lane_exception_launch", "sdc_reasoned", "testbench", "starts at pins launched by hclk"),
    ("lane_exception_unmatched", "sdc_reasoned", "testbench", "matched [108, 108, 108, 0, 108"),
    ("lane_exception_absent", "sdc_reasoned", "testbench", "lane exceptions shift FF                      no list"),
    ("good", "sdc_unreasoned", "testbench", "not applied: sdc_unreasoned/lane_func.sdc:20"),
])
def test_bad_input_fails(tmp_path, case, sdc, testbench, words):
    result, failures = run(case, sdc, tmp_path, testbench)
    assert result.returncode == 1, result.stdout + result.stderr
    assert any(words in line for line in failures), result.stdout
    assert "flat timing: FAIL" in result.stdout


def test_unsettled_constraints_are_not_called_clean(tmp_path):
    run("good", "sdc_false_path", tmp_path)
    crossings = (tmp_path / "crossings.rst").read_text()
    assert "They hold no false path" not in crossings
    assert "could not be shown to be free of false paths" in crossings


# hand-off collection, on view trees made from the listings in tests/cases/flat_handoff

def make_views(root, listing, timed=True):
    for line in (ROOT / "tests" / "cases" / "flat_handoff" / listing).read_text().splitlines():
        name, _, state = line.partition(" ")
        path = root / name
        path.parent.mkdir(parents=True, exist_ok=True)
        path.write_text("" if state == "empty" else f"placeholder for {name}\n")
    digests = [hashlib.sha256((root / level / f"6_final.{view}").read_bytes()).hexdigest()[:12]
               for level in ("lane", "stacker") for view in ("v", "spef")
               if (root / level / f"6_final.{view}").exists()]
    (root / "crossings.rst").write_text("Clock crossings\n\n" + "\n".join(digests if timed else []) + "\n")


def handoff(root):
    command = ["make", "--no-print-directory", "-f", str(ROOT / "flow" / "handoff.mk"), "handoff",
               f"HANDOFF={root / 'handoff'}", f"HANDOFF_lane={root / 'lane'}", f"HANDOFF_stacker={root / 'stacker'}",
               f"HANDOFF_CROSSINGS={root / 'crossings.rst'}", f"HANDOFF_NOTES={ROOT / 'doc' / 'integration.rst'}"]
    # a make above this test must not pass its flags or variables down
    environment = {key: value for key, value in os.environ.items() if key not in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL")}
    return subprocess.run(command, capture_output=True, text=True, timeout=60, cwd=ROOT, env=environment)


def test_handoff_writes_manifest(tmp_path):
    make_views(tmp_path, "views.txt")
    result = handoff(tmp_path)
    assert result.returncode == 0, result.stdout + result.stderr
    manifest = (tmp_path / "handoff" / "manifest.tsv").read_text().splitlines()
    assert len(manifest) == 20
    name, size, digest = manifest[0].split("\t")
    assert name == "lane.gds"
    assert int(size) == (tmp_path / "handoff" / "lane.gds").stat().st_size
    assert digest == hashlib.sha256((tmp_path / "handoff" / "lane.gds").read_bytes()).hexdigest()
    assert any(line.startswith("integration.rst\t") for line in manifest)


@pytest.mark.parametrize("listing, timed, words", [
    ("empty_view.txt", True, "handoff: missing or empty: "),
    ("missing_view.txt", True, "/lane/6_final_shift.sdc"),
    ("views.txt", False, "crossings.rst was not timed on "),
])
def test_handoff_refuses_bad_views(tmp_path, listing, timed, words):
    make_views(tmp_path, listing, timed)
    result = handoff(tmp_path)
    assert result.returncode != 0
    assert words in result.stdout + result.stderr, result.stdout + result.stderr
    assert not (tmp_path / "handoff" / "manifest.tsv").exists()
