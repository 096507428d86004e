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


def test_design_b1_matches_design():
    result = run("scripts/derive_design.py", "b1", "design.json", "designs/viviers_ccs_b1.json")
    assert result.returncode == 0, result.stdout + result.stderr


def test_design_b1_fails_on_the_released_testbench(tmp_path):
    design = json.loads((ROOT / "designs/viviers_ccs_b1.json").read_text())
    design["bench"]["files"][-1] = "tb/viviers_ccs_tb.sv"
    target = tmp_path / "b1.json"
    target.write_text(json.dumps(design, indent=2) + "\n")
    result = run("scripts/derive_design.py", "b1", "design.json", target)
    assert result.returncode != 0


def test_design_c0_matches_design():
    result = run("scripts/derive_design.py", "c0", "design.json", "designs/viviers_ccs_c0.json")
    assert result.returncode == 0, result.stdout + result.stderr


def test_design_c0_fails_on_the_b0_period(tmp_path):
    design = json.loads((ROOT / "designs/viviers_ccs_c0.json").read_text())
    design["clocks"][0]["period_ns"] = 1.25
    target = tmp_path / "c0.json"
    target.write_text(json.dumps(design, indent=2) + "\n")
    result = run("scripts/derive_design.py", "c0", "design.json", target)
    assert result.returncode != 0


def test_unmoved_passes_with_resized_and_added_cells(tmp_path):
    final = tmp_path / "final.def"
    text = (CASES / "eco_start.def").read_text()
    text = text.replace("_000102_ INVx1_ASAP7_75t_L + PLACED ( 9500 2160 )", "_000102_ INVx1_ASAP7_75t_SL + PLACED ( 9608 2160 )")
    text = text.replace("FILLER_0_1 FILLER_ASAP7_75t_R + PLACED ( 11000 2160 )", "FILLER_0_1 FILLER_ASAP7_75t_R + PLACED ( 11054 2160 )")
    text = text.replace("COMPONENTS 6 ;", "COMPONENTS 7 ;")
    text = text.replace("END COMPONENTS", "    - hold1 BUFx2_ASAP7_75t_R + PLACED ( 12000 2160 ) N ;\nEND COMPONENTS")
    final.write_text(text)
    result = run("scripts/check_unmoved.py", "--start", CASES / "eco_start.def", "--final", final)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "3 instances kept their master, 0 of them moved" in result.stdout


def test_unmoved_fails_on_a_moved_resized_cell_when_asked(tmp_path):
    final = tmp_path / "final.def"
    text = (CASES / "eco_start.def").read_text()
    final.write_text(text.replace("_000102_ INVx1_ASAP7_75t_L + PLACED ( 9500 2160 )", "_000102_ INVx1_ASAP7_75t_SL + PLACED ( 9608 2160 )"))
    result = run("scripts/check_unmoved.py", "--start", CASES / "eco_start.def", "--final", final, "--resized-too")
    assert result.returncode != 0
    assert "_000102_" in result.stdout and "FAIL" in result.stdout


def test_unmoved_fails_on_a_moved_cell(tmp_path):
    final = tmp_path / "final.def"
    final.write_text((CASES / "eco_start.def").read_text().replace("( 9000 2160 ) N", "( 9054 2160 ) N"))
    result = run("scripts/check_unmoved.py", "--start", CASES / "eco_start.def", "--final", final)
    assert result.returncode != 0
    assert "_000101_" in result.stdout and "FAIL" in result.stdout


def test_unmoved_fails_on_a_flipped_cell(tmp_path):
    final = tmp_path / "final.def"
    final.write_text((CASES / "eco_start.def").read_text().replace("( 10000 2160 ) N", "( 10000 2160 ) FS"))
    result = run("scripts/check_unmoved.py", "--start", CASES / "eco_start.def", "--final", final)
    assert result.returncode != 0


def test_unmoved_fails_on_an_unparsed_component(tmp_path):
    final = tmp_path / "final.def"
    final.write_text((CASES / "eco_start.def").read_text().replace("+ PLACED ( 9000 2160 ) N", "+ SOURCE DIST"))
    result = run("scripts/check_unmoved.py", "--start", CASES / "eco_start.def", "--final", final)
    assert result.returncode != 0
    assert "no placement" in result.stderr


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


PORT_CASE = ["--def", CASES / "port_distance.def", "--netlist", CASES / "port_distance.v",
             "--lef", CASES / "port_distance.lef", "--ports", "all"]


def distance_rows(stdout):
    rows = {}
    for line in stdout.splitlines():
        words = line.split()
        if len(words) >= 4 and words[1].isdigit():
            rows[words[0]] = words[1:]
    return rows


def test_port_distance_measures_each_group(tmp_path):
    table = tmp_path / "distance.rst"
    result = run("scripts/port_distance.py", *PORT_CASE, "--label", "case", "--rst", table)
    assert result.returncode == 0, result.stdout + result.stderr
    rows = distance_rows(result.stdout)
    assert rows["desc"] == ["3", "26.00", "14.33", "report_q"]
    assert rows["issue0"] == ["1", "23.00", "23.00", "accept_q"]
    assert rows["cmpl3"] == ["1", "13.00", "13.00", "accept_q"]
    assert rows["rpt"] == ["1", "6.00", "6.00", "report_q"]
    assert rows["apb"] == ["1", "4.00", "4.00", "apb_q"]
    assert rows["total"] == ["4", "13.00", "6.25", "accept_q"]
    assert rows["issue1"] == ["0", "n/a", "n/a"]
    text = table.read_text()
    assert text.startswith(".. list-table:: Port register distance, case\n")
    assert "   * - Total\n     - 4\n     - 13.00\n     - 6.25\n" in text


def test_port_distance_walks_data_buses_alone():
    result = run("scripts/port_distance.py", *PORT_CASE, "--ports", "data")
    assert result.returncode == 0, result.stdout + result.stderr
    rows = distance_rows(result.stdout)
    assert rows["desc"][0] == "1"
    assert rows["issue0"][0] == "0"
    assert rows["total"][0] == "2"


def test_port_distance_fails_on_a_flop_only_in_the_netlist(tmp_path):
    layout = tmp_path / "case.def"
    layout.write_text((CASES / "port_distance.def").read_text().replace("- accept_q ", "- accept_r "))
    result = run("scripts/port_distance.py", *PORT_CASE, "--def", layout)
    assert result.returncode == 1
    assert "FAIL: DEF and netlist flops differ" in result.stdout


def test_port_distance_fails_on_a_port_without_a_pin(tmp_path):
    layout = tmp_path / "case.def"
    text = (CASES / "port_distance.def").read_text()
    start = text.index("    - psel ")
    end = text.index(";", start) + 2
    layout.write_text(text[:start].replace("PINS 16 ;", "PINS 15 ;") + text[end:])
    result = run("scripts/port_distance.py", *PORT_CASE, "--def", layout)
    assert result.returncode == 1
    assert "FAIL: port psel has no location in the DEF" in result.stdout


def test_port_distance_fails_without_port_registers(tmp_path):
    layout = tmp_path / "case.def"
    netlist = tmp_path / "case.v"
    names = ["desc_", "cmpl3_", "issue0_", "rpt_", "psel", "prdata"]
    for source, target in ((CASES / "port_distance.def", layout), (CASES / "port_distance.v", netlist)):
        text = source.read_text()
        for name in names:
            text = text.replace(name, "scan_in_" + name)
        target.write_text(text)
    result = run("scripts/port_distance.py", *PORT_CASE, "--def", layout, "--netlist", netlist)
    assert result.returncode == 1
    assert "FAIL: no port registers found" in result.stdout


def test_port_distance_fails_on_a_missing_lef(tmp_path):
    result = run("scripts/port_distance.py", *PORT_CASE, "--lef", tmp_path / "cells.lef")
    assert result.returncode == 1
    assert "FAIL:" in result.stdout and "does not exist" in result.stdout


def test_port_distance_fails_on_an_unparsed_component(tmp_path):
    layout = tmp_path / "case.def"
    layout.write_text((CASES / "port_distance.def").read_text().replace("( 16460 9865 )", "( 16460 )"))
    result = run("scripts/port_distance.py", *PORT_CASE, "--def", layout)
    assert result.returncode == 1
    assert "FAIL: unparsed component" in result.stdout


def test_port_distance_fails_on_an_unknown_clocked_cell(tmp_path):
    paths = {}
    for suffix in ("def", "v", "lef"):
        paths[suffix] = tmp_path / f"case.{suffix}"
        text = (CASES / f"port_distance.{suffix}").read_text()
        paths[suffix].write_text(text.replace("DFFHQNx1_ASAP7_75t_R", "FLOPx1_ASAP7_75t_R"))
    result = run("scripts/port_distance.py", "--def", paths["def"], "--netlist", paths["v"], "--lef", paths["lef"])
    assert result.returncode == 1
    assert "FAIL: cell FLOPx1_ASAP7_75t_R has a clock pin" in result.stdout


def test_size_top_sets_the_slots(tmp_path):
    target = tmp_path / "viviers_ccs.sv"
    result = run("scripts/size_top.py", "rtl/viviers_ccs.sv", target, "--slots", "1024")
    assert result.returncode == 0, result.stdout + result.stderr
    text = target.read_text()
    assert "parameter int CHUNK_SLOTS = 1024" in text
    assert "parameter int CHUNK_SLOTS = 512" not in text


def test_size_top_fails_on_two_defaults(tmp_path):
    source = tmp_path / "top.sv"
    text = (ROOT / "rtl/viviers_ccs.sv").read_text()
    source.write_text(text.replace("  parameter int CHUNK_SLOTS = 512\n",
                                   "  parameter int CHUNK_SLOTS = 512,\n  parameter int CHUNK_SLOTS = 256\n"))
    result = run("scripts/size_top.py", source, tmp_path / "out.sv", "--slots", "1024")
    assert result.returncode != 0
    assert "2 CHUNK_SLOTS defaults" in result.stderr


def test_design_1024_matches_design():
    result = run("scripts/derive_design.py", "slots1024", "design.json", "designs/viviers_ccs_1024.json")
    assert result.returncode == 0, result.stdout + result.stderr


def test_design_1024_fails_on_the_512_slot_banks(tmp_path):
    design = json.loads((ROOT / "designs/viviers_ccs_1024.json").read_text())
    design["macros"] = ["fakeram7_128x64", "fakeregfile_64x64"]
    target = tmp_path / "d1024.json"
    target.write_text(json.dumps(design, indent=2) + "\n")
    result = run("scripts/derive_design.py", "slots1024", "design.json", target)
    assert result.returncode != 0


PORT_TIMING = CASES / "port_timing"


def port_timing_case(tmp_path, flat=None, model=None):
    """Copies of the port timing tables, each changed by a function of its text."""
    for kind, change in (("flat", flat), ("model", model)):
        text = (PORT_TIMING / f"{kind}_slow_func.txt").read_text()
        (tmp_path / f"{kind}_slow_func.txt").write_text(change(text) if change else text)
    return run("scripts/compare_port_timing.py", "case", "--flat-dir", tmp_path, "--model-dir", tmp_path,
               "--corners", "slow", "--modes", "func")


def test_compare_port_timing_passes_within_the_tolerance(tmp_path):
    result = port_timing_case(tmp_path)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "scan data on pclk  output setup  slow   func    5384.23   5384.26" in result.stdout
    assert "PASS" in result.stdout


def test_compare_port_timing_fails_on_a_changed_port(tmp_path):
    result = port_timing_case(tmp_path, model=lambda text: text.replace(
        "port desc_data[0] input - clk 612.500000", "port desc_data[0] input - clk 609.500000"))
    assert result.returncode == 1
    assert "FAIL: descriptors input setup at slow, func, bare point: 1 of 2 ports outside 2 ps" in result.stdout
    assert "FAIL: descriptors input setup at slow, func, bare point: worst slack" not in result.stdout


def test_compare_port_timing_fails_on_a_check_timed_in_one_view(tmp_path):
    result = port_timing_case(tmp_path, flat=lambda text: text.replace(
        "port psel input - pclk 1210.162109 -43.370000", "port psel input - pclk 1210.162109 INF"))
    assert result.returncode == 1
    assert "(model/flat ps: psel -43.37/inf)" in result.stdout


def test_compare_port_timing_leaves_out_the_resets(tmp_path):
    result = port_timing_case(tmp_path, flat=lambda text: text.replace(
        "port rst_n input - clk 1012.609985 -178.559998", "port rst_n input - clk 1012.609985 INF"))
    assert result.returncode == 0, result.stdout + result.stderr
    assert "resets at slow, func, bare point: not compared" in result.stdout


def test_compare_port_timing_fails_on_an_unparsed_line(tmp_path):
    result = port_timing_case(tmp_path, model=lambda text: text.replace("port psel input - pclk", "port psel input pclk"))
    assert result.returncode == 1
    assert "1 unparsed lines" in result.stdout


def test_compare_port_timing_fails_on_a_port_missing_from_one_table(tmp_path):
    def drop_port(text):
        return "".join(line for line in text.splitlines(keepends=True) if not line.startswith("port desc_data[0] "))
    result = port_timing_case(tmp_path, model=drop_port)
    assert result.returncode == 1
    assert "FAIL: slow, func, bare point: port desc_data[0] is in the flat table only" in result.stdout


def test_compare_port_timing_fails_on_a_port_listed_twice(tmp_path):
    result = port_timing_case(tmp_path, flat=lambda text: text + "port psel input - pclk 1210.162109 -43.370000\n")
    assert result.returncode == 1
    assert "1 unparsed lines" in result.stdout


def test_compare_port_timing_fails_on_a_missing_group(tmp_path):
    def drop_reports(text):
        return "".join(line for line in text.splitlines(keepends=True) if not line.startswith("port rpt_"))
    result = port_timing_case(tmp_path, flat=drop_reports, model=drop_reports)
    assert result.returncode == 1
    assert "FAIL: slow, func, bare point: no port of group reports" in result.stdout


def test_compare_port_timing_fails_on_a_missing_table(tmp_path):
    (tmp_path / "flat_slow_func.txt").write_text((PORT_TIMING / "flat_slow_func.txt").read_text())
    result = run("scripts/compare_port_timing.py", "case", "--flat-dir", tmp_path, "--model-dir", tmp_path,
                 "--corners", "slow", "--modes", "func")
    assert result.returncode == 1
    assert "model_slow_func.txt is missing or empty" in result.stdout


def driven_copies(tmp_path, model=None):
    """Tables of the driven point, made from the bare ones with their titles renamed."""
    for kind in ("flat", "model"):
        text = (PORT_TIMING / f"{kind}_slow_func.txt").read_text().replace(", bare point,", ", driven point,")
        if kind == "model" and model:
            text = model(text)
        (tmp_path / f"{kind}_slow_func_driven.txt").write_text(text)


def compare_points(tmp_path, *points):
    return run("scripts/compare_port_timing.py", "case", "--flat-dir", tmp_path, "--model-dir", tmp_path,
               "--corners", "slow", "--modes", "func", "--points", *points)


def test_compare_port_timing_passes_at_both_points(tmp_path):
    port_timing_case(tmp_path)
    driven_copies(tmp_path)
    result = compare_points(tmp_path, "bare", "driven")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "case at the driven point: every group and port within 2 ps: PASS" in result.stdout


def test_compare_port_timing_fails_on_a_missing_point(tmp_path):
    port_timing_case(tmp_path)
    result = compare_points(tmp_path, "bare", "driven")
    assert result.returncode == 1
    assert "case at the bare point: every group and port within 2 ps: PASS" in result.stdout
    assert "flat_slow_func_driven.txt is missing or empty" in result.stdout


def test_compare_port_timing_fails_on_a_table_of_the_other_point(tmp_path):
    port_timing_case(tmp_path)
    for kind in ("flat", "model"):
        (tmp_path / f"{kind}_slow_func_driven.txt").write_text((PORT_TIMING / f"{kind}_slow_func.txt").read_text())
    result = compare_points(tmp_path, "bare", "driven")
    assert result.returncode == 1
    assert "flat_slow_func_driven.txt is no flat table at slow, func, driven point" in result.stdout


def test_compare_port_timing_fails_when_only_the_driven_point_fails(tmp_path):
    port_timing_case(tmp_path)
    driven_copies(tmp_path, model=lambda text: text.replace(
        "port issue0_ready input - clk 444.444519", "port issue0_ready input - clk 438.444519"))
    result = compare_points(tmp_path, "bare", "driven")
    assert result.returncode == 1
    assert "case at the bare point: every group and port within 2 ps: PASS" in result.stdout
    assert "FAIL: issue input setup at slow, func, driven point: worst slack 438.44 ps" in result.stdout
    assert "2 failures at the driven point, case views differ" in result.stdout


def test_compare_port_timing_reports_a_listed_miss(tmp_path):
    port_timing_case(tmp_path)
    driven_copies(tmp_path, model=lambda text: text.replace(
        "port issue0_ready input - clk 444.444519", "port issue0_ready input - clk 438.444519"))
    result = compare_points(tmp_path, "bare", "driven", "--listed-miss", "driven", "issue0_ready", "a case")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "MISS (listed): issue0_ready input setup at slow, func, driven point" in result.stdout
    assert "except at 1 listed misses: PASS WITH LISTED MISSES" in result.stdout


def test_compare_port_timing_fails_on_a_listed_miss_that_passes(tmp_path):
    port_timing_case(tmp_path)
    driven_copies(tmp_path)
    result = compare_points(tmp_path, "bare", "driven", "--listed-miss", "driven", "issue0_ready", "a case")
    assert result.returncode == 1
    assert "listed miss issue0_ready at the driven point is within 2 ps at every corner and mode" in result.stdout


def test_compare_port_timing_fails_on_a_miss_beside_a_listed_one(tmp_path):
    port_timing_case(tmp_path)
    driven_copies(tmp_path, model=lambda text: text.replace(
        "port issue0_ready input - clk 444.444519", "port issue0_ready input - clk 438.444519"))
    result = compare_points(tmp_path, "bare", "driven", "--listed-miss", "driven", "issue1_ready", "a case")
    assert result.returncode == 1
    assert "FAIL: issue input setup at slow, func, driven point" in result.stdout


TILT_MODEL = """library (case) {
  lu_table_template(template_1) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,10");
    index_2("0,10,40");
  }
  cell (case) {
    pin("clk") {
      direction : input;
    }
    pin("ready") {
      direction : input;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(template_1) {
 values("10,11,13",\\
 "9,10,12");
        }
        fall_constraint(template_1) {
 values("20,21,23",\\
 "19,20,22");
        }
      }
    }
  }
}
"""


def test_tilt_check_keeps_the_first_column(tmp_path):
    (tmp_path / "case.lib").write_text(TILT_MODEL)
    result = run("scripts/tilt_check.py", tmp_path / "case.lib", "ready", "fall", "setup", "0.5", tmp_path / "out.lib")
    assert result.returncode == 0, result.stdout + result.stderr
    text = (tmp_path / "out.lib").read_text()
    assert 'values("20,26,43",\\\n "19,25,42");' in text
    assert 'values("10,11,13",' in text


def test_tilt_check_fails_on_a_missing_check(tmp_path):
    (tmp_path / "case.lib").write_text(TILT_MODEL)
    result = run("scripts/tilt_check.py", tmp_path / "case.lib", "ready", "fall", "hold", "0.5", tmp_path / "out.lib")
    assert result.returncode == 1
    assert "ready has 0 hold arcs" in result.stdout
    assert not (tmp_path / "out.lib").exists()
