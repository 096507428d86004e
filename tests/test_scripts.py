"""Project scripts pass on good inputs and fail on bad ones."""

import json
import pathlib
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"


def run(*args):
    return subprocess.run([sys.executable, *map(str, args)], cwd=ROOT, capture_output=True, text=True)


def test_bump_sources_match_the_plan():
    result = run("scripts/bump_sources.py", "flow/bump_plan.json", "signoff/viviers_ccs_512.toml")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "24 bumps, 120 feed points" in result.stdout


def test_bump_sources_fail_on_a_moved_point(tmp_path):
    config = tmp_path / "common.toml"
    text = (ROOT / "signoff/viviers_ccs_512.toml").read_text()
    config.write_text(text.replace('["M9", 7.16, 3.16]', '["M9", 7.16, 3.20]', 1))
    result = run("scripts/bump_sources.py", "flow/bump_plan.json", config)
    assert result.returncode != 0
    assert "differs" in result.stderr


def test_design_b0_matches_design():
    result = run("scripts/derive_design.py", "b0", "design.json", "designs/viviers_ccs_b0.json")
    assert result.returncode == 0, result.stdout + result.stderr


def test_design_b0_fails_on_another_period(tmp_path):
    design = json.loads((ROOT / "designs/viviers_ccs_b0.json").read_text())
    design["clocks"][0]["target_ns"] = 1.2987
    target = tmp_path / "b0.json"
    target.write_text(json.dumps(design, indent=2) + "\n")
    result = run("scripts/derive_design.py", "b0", "design.json", target)
    assert result.returncode != 0


def test_count_eco_counts_each_kind(tmp_path):
    final = tmp_path / "final.def"
    text = (CASES / "eco_start.def").read_text()
    text = text.replace("_000102_ INVx1_ASAP7_75t_L", "_000102_ INVx1_ASAP7_75t_SL")
    text = text.replace("COMPONENTS 6 ;", "COMPONENTS 7 ;")
    text = text.replace("END COMPONENTS", "    - hold1 BUFx2_ASAP7_75t_R + PLACED ( 12000 2160 ) N ;\nEND COMPONENTS")
    final.write_text(text)
    result = run("scripts/count_eco.py", "--start", CASES / "eco_start.def", "--final", final, "--limit-pct", "100")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "base 3 standard-cell instances" in result.stdout
    assert "added 1, removed 0, resized 1, changed 2" in result.stdout


def test_count_eco_fails_over_the_bound(tmp_path):
    final = tmp_path / "final.def"
    final.write_text((CASES / "eco_start.def").read_text().replace("NAND2x1_ASAP7_75t_R", "NAND2x1_ASAP7_75t_L"))
    result = run("scripts/count_eco.py", "--start", CASES / "eco_start.def", "--final", final, "--limit-pct", "5")
    assert result.returncode != 0
    assert "exceed" in result.stdout


def test_count_eco_fails_on_a_cut_file(tmp_path):
    final = tmp_path / "final.def"
    final.write_text((CASES / "eco_start.def").read_text().split("END COMPONENTS")[0])
    result = run("scripts/count_eco.py", "--start", CASES / "eco_start.def", "--final", final, "--limit-pct", "5")
    assert result.returncode != 0


def test_check_frozen_passes_on_the_same_layout():
    start = CASES / "eco_start.def"
    result = run("scripts/check_frozen.py", "--start", start, "--final", start, "--layers", "M1", "M5")
    assert result.returncode == 0, result.stdout + result.stderr


def test_check_frozen_ignores_upper_layers_and_cells(tmp_path):
    final = tmp_path / "final.def"
    text = (CASES / "eco_start.def").read_text()
    text = text.replace("( 2160 5000 ) ( 17840 5000 )", "( 2160 5400 ) ( 17840 5400 )")
    text = text.replace("_000101_ NAND2x1_ASAP7_75t_R + PLACED ( 9000 2160 )", "_000101_ NAND2x2_ASAP7_75t_R + PLACED ( 9054 2160 )")
    final.write_text(text)
    result = run("scripts/check_frozen.py", "--start", CASES / "eco_start.def", "--final", final, "--layers", "M1", "M5")
    assert result.returncode == 0, result.stdout + result.stderr


def test_check_frozen_fails_on_a_moved_strap(tmp_path):
    final = tmp_path / "final.def"
    final.write_text((CASES / "eco_start.def").read_text().replace("( 5000 2160 ) ( 5000 7840 )", "( 5054 2160 ) ( 5054 7840 )"))
    result = run("scripts/check_frozen.py", "--start", CASES / "eco_start.def", "--final", final, "--layers", "M1", "M5")
    assert result.returncode != 0
    assert "lost M5" in result.stdout


def test_check_frozen_fails_on_a_moved_macro(tmp_path):
    final = tmp_path / "final.def"
    final.write_text((CASES / "eco_start.def").read_text().replace("FIXED ( 2160 2160 ) N", "FIXED ( 2214 2160 ) N"))
    result = run("scripts/check_frozen.py", "--start", CASES / "eco_start.def", "--final", final, "--layers", "M1", "M5")
    assert result.returncode != 0
    assert "macro u_bank.u_macro" in result.stdout


def test_endpoint_classes_group_the_paths(tmp_path):
    table = tmp_path / "endpoints.tsv"
    table.write_text(
        "slack_ps\tstartpoint\tendpoint\tclock\n"
        "57.3\tu_step_table.u_low.u_macro/rd_out[48]\tu_rail_select.load_q[4][6]$_SDFF_PP0_/D\tclk\n"
        "-3.0\tcmpl7_data[1]\tg_port[7].u_port.skid_q[36]$_SDFFE_PP0P_/D\tclk\n"
        "80.0\tg_bank[6].u_bank.modify_q[23]$_SDFF_PP0_/QN\tg_bank[6].u_bank.u_sram.depth_64.u_macro/wen_in\tclk\n")
    result = run("scripts/endpoint_classes.py", table)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "selector loop" in result.stdout
    assert "scoreboard read-modify-write" in result.stdout
    assert "total negative slack -3.0 ps over 1 endpoints" in result.stdout


def test_endpoint_classes_fail_on_an_unparsed_row(tmp_path):
    table = tmp_path / "endpoints.tsv"
    table.write_text("slack_ps\tstartpoint\tendpoint\tclock\nfast\ta\tb\tclk\n")
    result = run("scripts/endpoint_classes.py", table)
    assert result.returncode != 0
