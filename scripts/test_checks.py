import os
import re
import shutil
import subprocess
import sys

import pytest

import scan_access

SCRIPTS = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(SCRIPTS)
CASES = os.path.join(ROOT, "tests", "cases", "checks")


def case(name):
    return os.path.join(CASES, name)


def run(script, *arguments):
    result = subprocess.run([sys.executable, os.path.join(SCRIPTS, script), *arguments],
                            cwd=ROOT, capture_output=True, text=True, timeout=600)
    return result.returncode, result.stdout + result.stderr


def failed_items(output):
    return {match.group(1).strip() for match in re.finditer(r"^  FAIL  (.{28})", output, re.M)}


def mutate(tmp_path, source, name, *replacements):
    with open(source) as stream:
        text = stream.read()
    for old, new in replacements:
        assert old in text, f"{old!r} not in {source}"
        text = text.replace(old, new)
    path = tmp_path / name
    path.write_text(text)
    return str(path)


# floorplan

def floorplan(path, *extra, settings=None, sides=True):
    arguments = ["--settings", settings or case("flow_settings.tcl")]
    arguments += ["--sides", case("macro_sides.txt")] if sides else ["--no-sides"]
    return run("check_floorplan.py", path, *arguments, *extra)


def test_floorplan_good():
    code, output = floorplan(case("floorplan_good.def"), "--stage", "routed")
    assert code == 0, output
    assert "check_floorplan: PASS" in output


def test_floorplan_good_at_floorplan_stage():
    code, output = floorplan(case("floorplan_good.def"), "--stage", "floorplan")
    assert code == 0, output


def test_floorplan_bad():
    code, output = floorplan(case("floorplan_bad.def"), "--stage", "routed")
    assert code == 1, output
    assert failed_items(output) == {"macro keep-outs", "pin sides", "macro orientation", "signal wires"}


def test_floorplan_pins_against_the_core_edge(tmp_path):
    path = mutate(tmp_path, case("floorplan_good.def"), "turned.def",
                  ("( 27560 2160 ) N +", "( 27560 2160 ) FN +"))
    code, output = floorplan(path, sides=False)
    assert code == 1, output
    assert "u_channel_1 faces east with 0.00 um free" in output


def test_floorplan_orientation_from_placement(tmp_path):
    path = mutate(tmp_path, case("floorplan_good.def"), "turned.def",
                  ("( 27560 2160 ) N +", "( 25000 2160 ) FN +"))
    code, output = floorplan(path, sides=False)
    assert code == 1, output
    assert "u_channel_1 faces east, 5 of its 5 cells on its pins lie west" in output


def wrapped(tmp_path, name, buffer_x, collar_x=None):
    """u_channel_1 as the macro of a wrapper u_channel_1 that holds the packer's two flops, with ten
    hold buffers on its pin net at buffer_x north of it; collar_x moves the two flops there too."""
    buffers = "".join(f"    - hold_{k} HB1xp67_ASAP7_75t_L + PLACED ( {buffer_x + 540 * k} 25380 ) N ;\n"
                      for k in range(10))
    loads = " ".join(f"( hold_{k} A )" for k in range(10))
    replacements = [("u_channel_1 fakeram7_128x64", "u_channel_1.u_macro fakeram7_128x64"),
                    ("( u_channel_1 ", "( u_channel_1.u_macro "),
                    ("u_packer.", "u_channel_1."),
                    ("COMPONENTS 12 ;", "COMPONENTS 22 ;"),
                    ("END COMPONENTS", buffers + "END COMPONENTS"),
                    ("( hold_buffer A ) + USE SIGNAL", f"( hold_buffer A ) {loads} + USE SIGNAL")]
    if collar_x is not None:
        replacements += [("SDFHx1_ASAP7_75t_L + PLACED ( 23760 12150 ) N", f"SDFHx1_ASAP7_75t_L + PLACED ( {collar_x} 25650 ) N"),
                         ("SDFHx1_ASAP7_75t_L + PLACED ( 23760 12420 ) FS", f"SDFHx1_ASAP7_75t_L + PLACED ( {collar_x} 25920 ) FS")]
    return mutate(tmp_path, case("floorplan_good.def"), name, *replacements)


def test_floorplan_orientation_by_the_wrapper_cells(tmp_path):
    # hold buffers behind the macro outnumber its wrapper's cells, which lie on its pin side
    code, output = floorplan(wrapped(tmp_path, "wrapped.def", 38934), sides=False)
    assert code == 0, output
    assert "2 of 2 macros face their logic" in output


def test_floorplan_orientation_collar_behind_the_macro(tmp_path):
    # the wrapper's cells lie behind the macro, and hold buffers on its pin side outnumber them
    code, output = floorplan(wrapped(tmp_path, "behind.def", 20034, collar_x=40014), sides=False)
    assert code == 1, output
    assert "u_channel_1.u_macro faces west, 2 of its 2 u_channel_1 cells on its pins lie east" in output


def test_floorplan_orientation_without_wrapper_cells(tmp_path):
    path = mutate(tmp_path, case("floorplan_good.def"), "bare.def",
                  ("u_channel_1 fakeram7_128x64", "u_channel_1.u_macro fakeram7_128x64"),
                  ("( u_channel_1 ", "( u_channel_1.u_macro "))
    code, output = floorplan(path, sides=False)
    assert code == 1, output
    assert "u_channel_1.u_macro has no placed cell of u_channel_1 on its pins" in output


def test_floorplan_orientation_from_side_table(tmp_path):
    sides = tmp_path / "sides.txt"
    sides.write_text("^u_channel_0$ west\n")
    code, output = run("check_floorplan.py", case("floorplan_good.def"), "--settings", case("flow_settings.tcl"),
                       "--sides", str(sides))
    assert code == 1, output
    assert "u_channel_0 faces east, the flow intends west" in output


def test_floorplan_side_table_by_kind():
    code, output = run("check_floorplan.py", case("floorplan_good.def"), "--settings", case("flow_settings.tcl"),
                       "--sides", case("macro_sides_by_kind.txt"))
    assert code == 0, output


def test_floorplan_side_table_by_kind_turned(tmp_path):
    sides = tmp_path / "sides.txt"
    sides.write_text("fakeram7_128x64 bank=0 west\nfakeram7_128x64 bank=1 west\n")
    code, output = run("check_floorplan.py", case("floorplan_good.def"), "--settings", case("flow_settings.tcl"),
                       "--sides", str(sides))
    assert code == 1, output
    assert "u_channel_0 faces east, the flow intends west" in output


def test_floorplan_default_side_table_on_other_names():
    code, output = run("check_floorplan.py", case("floorplan_good.def"), "--settings", case("flow_settings.tcl"))
    assert code == 1, output
    assert failed_items(output) == {"side table"}
    assert "'fakeregfile_32x46 bank=0 east' matches no macro" in output


def tie_in_keepout(tmp_path, load):
    return mutate(tmp_path, case("floorplan_good.def"), "tie.def",
                  ("END COMPONENTS", "    - write_tie TIEHIx1_ASAP7_75t_L + PLACED ( 26028 13500 ) N ;\nEND COMPONENTS"),
                  ("END NETS", f"    - write_high ( write_tie H ) ( {load} ) + USE SIGNAL ;\nEND NETS"))


def test_floorplan_tie_for_its_macro_in_keepout(tmp_path):
    code, output = floorplan(tie_in_keepout(tmp_path, "u_channel_1 we_in"))
    assert code == 0, output


def test_floorplan_tie_for_logic_in_keepout(tmp_path):
    code, output = floorplan(tie_in_keepout(tmp_path, "u_packer.ce_q SE"))
    assert code == 1, output
    assert "write_tie (TIEHIx1_ASAP7_75t_L) in the keep-out of u_channel_1" in output


def test_floorplan_logic_in_keepout(tmp_path):
    path = mutate(tmp_path, case("floorplan_good.def"), "keepout.def",
                  ("INVx1_ASAP7_75t_L + PLACED ( 21060 14310 )", "INVx1_ASAP7_75t_L + PLACED ( 19000 14310 )"))
    code, output = floorplan(path)
    assert code == 1, output
    assert "ready_inverter (INVx1_ASAP7_75t_L) in the keep-out of u_channel_0" in output


def test_floorplan_rotated_macro(tmp_path):
    path = mutate(tmp_path, case("floorplan_good.def"), "rotated.def",
                  ("( 1080 2160 ) FN +", "( 1080 2160 ) E +"))
    code, output = floorplan(path, sides=False)
    assert code == 1, output
    assert "has its pins on north" in output


def test_floorplan_aspect_and_utilization(tmp_path):
    path = mutate(tmp_path, case("floorplan_good.def"), "narrow.def", (" DO 800 BY 1 ", " DO 700 BY 1 "))
    code, output = floorplan(path)
    assert code == 1, output
    assert {"core aspect", "utilization"} <= failed_items(output)


def test_floorplan_utilization_at_its_own_stage(tmp_path):
    path = mutate(tmp_path, case("floorplan_good.def"), "narrow.def", (" DO 800 BY 1 ", " DO 700 BY 1 "))
    code, output = floorplan(case("floorplan_good.def"), "--floorplan-def", path)
    assert code == 1, output
    assert failed_items(output) == {"utilization"}


def test_floorplan_without_halo(tmp_path):
    path = mutate(tmp_path, case("floorplan_good.def"), "nohalo.def",
                  (" N + HALO 1000 1000 1000 1000 ;", " N ;"))
    code, output = floorplan(path)
    assert code == 1, output
    assert "macro halos defined" in failed_items(output)


def test_floorplan_halo_from_settings(tmp_path):
    path = mutate(tmp_path, case("floorplan_good.def"), "nohalo.def",
                  (" N + HALO 1000 1000 1000 1000 ;", " N ;"), (" FN + HALO 1000 1000 1000 1000 ;", " FN ;"))
    settings = mutate(tmp_path, case("flow_settings.tcl"), "halo.tcl",
                      ("set_routing_layers", "set MACRO_PLACE_HALO {3 3}\nset_routing_layers"))
    code, output = floorplan(path, settings=settings)
    assert code == 1, output
    assert failed_items(output) == {"macro keep-outs"}


def test_floorplan_clock_away_from_corner(tmp_path):
    path = mutate(tmp_path, case("floorplan_good.def"), "clock.def", ("( 1620 42 ) N", "( 30000 42 ) N"))
    code, output = floorplan(path)
    assert code == 1, output
    assert failed_items(output) == {"clock entry"}


def test_floorplan_signal_layer_setting(tmp_path):
    settings = mutate(tmp_path, case("flow_settings.tcl"), "high.tcl", ("-signal M2-M7", "-signal M2-M8"))
    code, output = floorplan(case("floorplan_good.def"), settings=settings)
    assert code == 1, output
    assert failed_items(output) == {"signal layers (settings)"}


def test_floorplan_no_routing_setting(tmp_path):
    settings = mutate(tmp_path, case("flow_settings.tcl"), "none.tcl",
                      ("set_routing_layers -signal M2-M7 -clock M5-M7\n", ""))
    code, output = floorplan(case("floorplan_good.def"), settings=settings)
    assert code == 1, output
    assert failed_items(output) == {"signal layers (settings)"}


def test_floorplan_supply_layers(tmp_path):
    settings = mutate(tmp_path, case("flow_settings.tcl"), "grid.tcl", ("-layer M9", "-layer M7"))
    path = mutate(tmp_path, case("floorplan_good.def"), "grid.def",
                  ("NEW M9 1600 + SHAPE STRIPE ( 10000", "NEW M7 1600 + SHAPE STRIPE ( 10000"))
    code, output = floorplan(path, settings=settings)
    assert code == 1, output
    assert failed_items(output) == {"supply layers (settings)", "supply wires VDD"}


def test_floorplan_missing_file():
    code, output = floorplan(case("absent.def"))
    assert code == 2
    assert "cannot run" in output


# scan

def test_scan_good_netlist():
    code, output = run("check_scan.py", case("scan_good.v"))
    assert code == 0, output
    assert "16 of 16 run from scan_in[i] to scan_out[i]" in output


def test_scan_good_def():
    code, output = run("check_scan.py", case("scan_small.def"), "--chains", "2")
    assert code == 0, output


def test_scan_bad_netlist():
    code, output = run("check_scan.py", case("scan_bad.v"))
    assert code == 1, output
    assert failed_items(output) == {"scan inputs driven", "chains traced", "every scan flop chained",
                                    "chain balance", "scan enable", "full scan"}


def test_scan_fork(tmp_path):
    path = mutate(tmp_path, case("scan_good.v"), "fork.v", (".SI(scan_in[3])", ".SI(chain_2_q0)"))
    code, output = run("check_scan.py", path)
    assert code == 1, output
    assert "no forks" in failed_items(output)


def test_scan_chain_to_wrong_output(tmp_path):
    path = mutate(tmp_path, case("scan_small.def"), "swap.def",
                  ("- chain_1_q1 ( PIN scan_out[1] )", "- chain_1_q1 ( PIN scan_out[0] )"),
                  ("- scan_out[0] ( PIN scan_out[0] ) ( scan_out_buffer_0 Y )",
                   "- scan_out[0] ( PIN scan_out[1] ) ( scan_out_buffer_0 Y )"))
    code, output = run("check_scan.py", path, "--chains", "2")
    assert code == 1, output
    assert "chains traced" in failed_items(output)


def test_scan_missing_ports():
    code, output = run("check_scan.py", case("scan_small.def"))
    assert code == 1, output
    assert "port scan_in[2] missing" in output


def test_scan_missing_file():
    code, output = run("check_scan.py", case("absent.v"))
    assert code == 2
    assert "cannot run" in output


# access description

class Masters:
    def __init__(self, names):
        self.masters = {name: "SDFHx1_ASAP7_75t_R" for name in names}


def macro_bits():
    names = [f"u_channel_{bank}_{macro}.u_macro" for bank in range(2) for macro in range(4)]
    names += [f"u_factor_{bank}_{slice_}.u_macro" for bank in range(2) for slice_ in range(8)]
    names += [f"u_solve_{slice_}.u_macro" for slice_ in range(8)]
    names += [f"u_beam_{bank}_{macro}.u_macro" for bank in range(2) for macro in range(2)]
    masters = Masters([])
    sizes = {"channel": "fakeram7_128x64", "factor": "fakeregfile_32x46", "solve": "fakeregfile_64x64",
             "beam": "fakeram_256x64"}
    for name in names:
        masters.masters[name] = sizes[name.split("_")[1]]
    return scan_access.macro_bits(masters)


def test_access_factor_sub_turns():
    design = Masters(["u_mbist.factor_part[0]$_SDFFE_PP0P_", "u_mbist.factor_part[1]$_SDFFE_PP0P_"])
    parts = scan_access.factor_parts(design, os.path.join(ROOT, "rtl", "precoder.sv"))
    turns = scan_access.mbist_turns(macro_bits(), parts)
    assert [(turn["group"], turn["part"]) for turn in turns] == [
        ("channel", 0), ("factor", 0), ("factor", 1), ("factor", 2), ("factor", 3), ("solve", 0), ("beam", 0)]
    assert turns[1]["members"] == [8, 10, 13, 15]
    assert (turns[1]["from"], turns[1]["to"]) == (1289, 1617)
    assert turns[-1]["to"] + 1 == 5818


def test_access_factor_in_one_turn():
    assert scan_access.factor_parts(Masters(["u_mbist.state[0]$_DFF_P_"]), "absent.sv") is None
    turns = scan_access.mbist_turns(macro_bits(), None)
    assert len(turns) == 4
    assert turns[-1]["to"] + 1 == 4834


def test_access_macro_places(tmp_path):
    path = tmp_path / "macros.def"
    path.write_text("VERSION 5.8 ;\nUNITS DISTANCE MICRONS 1000 ;\nDIEAREA ( 0 0 ) ( 10000 10000 ) ;\n"
                    "COMPONENTS 2 ;\n"
                    "    - u_beam_0_0.u_macro fakeram_256x64 + FIXED ( 234846 96960 ) FN ;\n"
                    "    - _12_ INVx1_ASAP7_75t_R + PLACED ( 100 200 ) N ;\n"
                    "END COMPONENTS\n")
    assert scan_access.macro_places(str(path), ["u_beam_0_0.u_macro"]) == {
        "u_beam_0_0.u_macro": (234.846, 96.96, "FN")}
    with pytest.raises(scan_access.layout.CheckError):
        scan_access.macro_places(str(path), ["u_beam_0_1.u_macro"])


def test_scan_probes(tmp_path):
    description = tmp_path / "scan_access.txt"
    description.write_text("chain 0 in scan_in[0] out scan_out[0] length 2 inversion 0\n"
                           "scan_cell 0 0 0 QN lanes[0].u_lane.acc[3]$_DFF_P_\n"
                           "scan_cell 0 1 1 QN u_mbist.state[0]$_DFF_P_\n")
    probes = tmp_path / "scan_cells.svh"
    code, output = run("scan_probes.py", str(description), "-o", str(probes))
    assert code == 0, output
    lines = probes.read_text().splitlines()
    assert lines[0] == "localparam int SCAN_CELLS = 2;"
    assert lines[3] == "assign cell_out[1] = dut.\\u_mbist.state[0]$_DFF_P_ .QN;"


# threshold voltage

def test_vt_good():
    code, output = run("check_vt.py", case("scan_good.v"), "--by-unit")
    assert code == 0, output


def test_vt_good_def():
    code, output = run("check_vt.py", case("floorplan_good.def"))
    assert code == 0, output


def test_vt_bad():
    code, output = run("check_vt.py", case("vt_bad.v"))
    assert code == 1, output
    assert "28.6% of 7 cells" in output


def test_vt_missing_file():
    code, output = run("check_vt.py", case("absent.v"))
    assert code == 2
    assert "cannot run" in output


# clock

CLOCK_ARGUMENTS = ["--sdc", case("clock.sdc"), "--spef", case("clock_good.spef")]


def test_clock_good(tmp_path):
    code, output = run("check_clock.py", case("clock_good.v"), *CLOCK_ARGUMENTS, "--work", str(tmp_path))
    assert code == 0, output
    assert "check_clock: PASS" in output


def test_clock_bad(tmp_path):
    code, output = run("check_clock.py", case("clock_bad.v"), *CLOCK_ARGUMENTS, "--work", str(tmp_path))
    assert code == 1, output
    assert failed_items(output) == {"insertion SS", "skew SS", "skew FF"}


def test_clock_without_tree():
    code, output = run("check_clock.py", case("clock_notree.v"), *CLOCK_ARGUMENTS)
    assert code == 1, output
    assert "no clock tree is built" in output


def test_clock_without_parasitics():
    code, output = run("check_clock.py", case("clock_good.v"), "--sdc", case("clock.sdc"))
    assert code == 2, output
    assert "must be timed with its SPEF" in output


# slack against the pending list

def test_slack_met():
    code, output = run("check_slack.py", case("timing_met.txt"), "--pending", case("absent"))
    assert code == 0, output


def test_slack_missed():
    code, output = run("check_slack.py", case("timing_missed.txt"), "--pending", case("absent"))
    assert code == 1, output
    assert failed_items(output) == {"setup slack"}


def test_slack_missed_but_pending():
    code, output = run("check_slack.py", case("timing_missed.txt"), "--pending", case("pending_setup"))
    assert code == 0, output
    assert "listed as precoder:slack:setup/func/*" in output


def test_slack_unreadable_report():
    code, output = run("check_slack.py", case("flow_settings.tcl"))
    assert code == 2, output
    assert "no wns line" in output


# router markers of the final layout

def routed_reports(tmp_path, **texts):
    folder = tmp_path / "reports"
    folder.mkdir()
    for order, name in enumerate(("route_drc.rpt", "eco.txt", "eco_drc.rpt")):
        key = name.replace(".", "_")
        path = folder / name
        if key not in texts:
            shutil.copy(case(os.path.join("routed", name)), path)
        elif texts[key] is None:
            continue
        else:
            path.write_text(texts[key])
        # the flow writes them in this order
        os.utime(path, (1_700_000_000 + order,) * 2)
    return str(folder)


def test_markers_clean(tmp_path):
    code, output = run("check_markers.py", routed_reports(tmp_path))
    assert code == 0, output
    assert "check_markers: PASS (2 of 2 items passed)" in output


def test_markers_after_the_eco(tmp_path):
    with open(case("markers.rpt")) as stream:
        markers = stream.read()
    code, output = run("check_markers.py", routed_reports(tmp_path, eco_drc_rpt=markers))
    assert code == 1, output
    assert failed_items(output) == {"ECO markers"}
    assert "1 Metal Spacing on M4, 1 Short on M3" in output


def test_markers_of_an_older_eco_report_left_aside(tmp_path):
    with open(case("markers.rpt")) as stream:
        markers = stream.read()
    folder = routed_reports(tmp_path, eco_drc_rpt=markers, eco_txt="nets routed again: 0\n")
    code, output = run("check_markers.py", folder)
    assert code == 0, output
    assert "the ECO routed no net again" in output


def test_markers_unreadable_report(tmp_path):
    folder = routed_reports(tmp_path, route_drc_rpt="[INFO DRT-0199]   Number of violations = 3.\n")
    code, output = run("check_markers.py", folder)
    assert code == 2, output
    assert "unexpected line" in output


def test_markers_missing_report(tmp_path):
    code, output = run("check_markers.py", routed_reports(tmp_path, route_drc_rpt=None))
    assert code == 2, output
    assert "missing file" in output


def test_markers_eco_report_older_than_the_route(tmp_path):
    folder = routed_reports(tmp_path)
    os.utime(os.path.join(folder, "eco_drc.rpt"), (1_600_000_000, 1_600_000_000))
    code, output = run("check_markers.py", folder)
    assert code == 2, output
    assert "is older than" in output


# slack of the routed layout in every mode

def routed_timing(tmp_path, mode=None, *replacements):
    folder = tmp_path / "timing"
    folder.mkdir()
    for name in ("func", "mbist", "shift"):
        source = case(os.path.join("routed", f"routed_timing_{name}.txt"))
        if name == mode:
            mutate(folder, source, f"routed_timing_{name}.txt", *replacements)
        else:
            shutil.copy(source, folder / f"routed_timing_{name}.txt")
    return str(folder)


def test_routed_slack_met(tmp_path):
    code, output = run("check_routed_slack.py", routed_timing(tmp_path))
    assert code == 0, output
    assert "check_routed_slack: PASS (12 of 12 items passed)" in output


def test_routed_slack_missed(tmp_path):
    folder = routed_timing(tmp_path, "mbist", ("setup SS worst 4.91 ps", "setup SS worst -12.30 ps"),
                           ("setup SS violating 0", "setup SS violating 41"))
    code, output = run("check_routed_slack.py", folder)
    assert code == 1, output
    assert failed_items(output) == {"mbist setup SS"}


def test_routed_slack_gated_registers_untimed(tmp_path):
    folder = routed_timing(tmp_path, "shift", ("setup unconstrained registers 0 of", "setup unconstrained registers 42257 of"))
    code, output = run("check_routed_slack.py", folder)
    assert code == 2, output
    assert failed_items(output) == {"shift setup timed"}


def test_routed_slack_missing_mode(tmp_path):
    folder = routed_timing(tmp_path)
    os.remove(os.path.join(folder, "routed_timing_shift.txt"))
    code, output = run("check_routed_slack.py", folder)
    assert code == 2, output
    assert "routed_timing_shift.txt" in output


def test_routed_slack_missing_corner(tmp_path):
    folder = routed_timing(tmp_path, "func", ("hold FF worst 5.65 ps u_svd.x_m[9]$_DFFE_PP_/SI\n", ""))
    code, output = run("check_routed_slack.py", folder)
    assert code == 2, output
    assert "no hold figures at FF" in output


def test_routed_slack_corner_swapped(tmp_path):
    folder = routed_timing(tmp_path, "func", ("hold FF worst", "hold SS worst"))
    code, output = run("check_routed_slack.py", folder)
    assert code == 2, output


def test_routed_slack_unreadable_report(tmp_path):
    folder = routed_timing(tmp_path, "func", ("setup SS worst 4.91 ps", "setup SS worst INF ps"))
    code, output = run("check_routed_slack.py", folder)
    assert code == 2, output
    assert "unreadable line" in output


def test_routed_slack_cut_short(tmp_path):
    folder = routed_timing(tmp_path, "shift", ("\nend\n", "\n"))
    code, output = run("check_routed_slack.py", folder)
    assert code == 2, output
    assert "no end line" in output


# hand-off views

def abstract(path, *extra):
    return run("check_abstract.py", path, "--def", case("abstract.def"), *extra)


def test_abstract_good():
    code, output = abstract(case("abstract_good.lef"))
    assert code == 0, output
    assert "check_abstract: PASS" in output


def test_abstract_bad(tmp_path):
    path = mutate(tmp_path, case("abstract_good.lef"), "bad.lef",
                  ("RECT  39.916 15.012 40 15.036", "RECT  20.004 29.916 20.028 30"),
                  ("LAYER M9 ;\n        RECT  34.6", "LAYER M8 ;\n        RECT  34.6"),
                  ("    LAYER M5 ;\n      RECT 0.000", "    LAYER M9 ;\n      RECT 0.000"))
    code, output = abstract(path)
    assert code == 1, output
    assert failed_items(output) == {"pin sides and layers", "supply VSS", "blockage over the die", "open top layers"}
    assert "m_axis_tdata[0] on north, stated east" in output


def test_abstract_size(tmp_path):
    path = mutate(tmp_path, case("abstract_good.lef"), "taller.lef", ("SIZE 40 BY 30", "SIZE 40 BY 31"))
    code, output = abstract(path)
    assert code == 1, output
    assert "size" in failed_items(output)


def test_abstract_missing_pin(tmp_path):
    text = open(case("abstract_good.lef")).read()
    start = text.index("  PIN scan_in[0]")
    end = text.index("  END scan_in[0]\n") + len("  END scan_in[0]\n")
    path = tmp_path / "short.lef"
    path.write_text(text[:start] + text[end:])
    code, output = abstract(str(path))
    assert code == 1, output
    assert "first missing scan_in[0]" in output


def handoff_sdc(folder, *extra):
    return run("check_handoff_sdc.py", folder, "--modes", "func", *extra)


def test_handoff_sdc_equal(tmp_path):
    report = tmp_path / "report.txt"
    code, output = handoff_sdc(case("handoff_sdc"), "--report", str(report))
    assert code == 0, output
    assert "1 held by case analysis left out" in output
    assert report.read_text().startswith("check_handoff_sdc: PASS")


def test_handoff_sdc_budget_changed(tmp_path):
    folder = tmp_path / "figures"
    folder.mkdir()
    for name in os.listdir(case("handoff_sdc")):
        (folder / name).write_text(open(os.path.join(case("handoff_sdc"), name)).read())
    (folder / "func_SS_handoff.tsv").write_text(
        (folder / "func_SS_handoff.tsv").read_text().replace("m_axis_tready\t13.557100", "m_axis_tready\t11.557100"))
    report = tmp_path / "report.txt"
    code, output = handoff_sdc(str(folder), "--report", str(report))
    assert code == 1, output
    assert failed_items(output) == {"func setup SS ports"}
    assert "widest at m_axis_tready" in output
    assert report.read_text().startswith("check_handoff_sdc: FAIL on func setup SS ports")


def test_handoff_sdc_missing_run(tmp_path):
    code, output = handoff_sdc(str(tmp_path))
    assert code == 2, output
    assert "cannot run" in output


# timing models against flat timing at a chip top

MODEL_CASE = case("model_timing")


def model_library(path, figures, drop=(), extra=()):
    """A model with a pin for every port of the figures: checks on timed inputs, delays on timed
    outputs, nothing on held ones, less the arcs named in drop and with those in extra."""
    pins = []
    for line in open(figures):
        words = line.rstrip("\n").split("\t")
        if words[0] != "port" or words[1] == "core_clk":
            continue
        port, setup, hold, held = words[1], words[2], words[3], words[4] in ("0", "1")
        types = []
        if not held:
            if port.split("[")[0] in ("s_axis_tready", "frame_error", "m_axis_tdata", "m_axis_tvalid", "m_axis_tlast",
                                      "m_axis_tuser", "scan_out", "mbist_done", "mbist_fail"):
                types = ["rising_edge"]
            else:
                types = [kind for kind, slack in (("setup_rising", setup), ("hold_rising", hold)) if slack != "INF"]
        types = [kind for kind in types if (port, kind) not in drop] + [kind for name, kind in extra if name == port]
        timing = "".join(f'      timing() {{ related_pin : "core_clk"; timing_type : {kind}; }}\n' for kind in types)
        pins.append(f'    pin("{port}") {{\n      direction : input;\n{timing}    }}\n')
    path.write_text('library (model) {\n  cell ("precoder") {\n' + "".join(pins) + "  }\n}\n")


def model_case(tmp_path, changes=None, drop=(), extra=()):
    work = tmp_path / "figures"
    models = tmp_path / "models"
    work.mkdir()
    models.mkdir()
    for name in os.listdir(MODEL_CASE):
        text = open(os.path.join(MODEL_CASE, name)).read()
        for old, new in (changes or {}).get(name, ()):
            assert old in text, f"{old!r} not in {name}"
            text = text.replace(old, new)
        (work / name).write_text(text)
    for corner in ("SS", "FF"):
        model_library(models / f"precoder_func_{corner}.lib", work / f"func_{corner}_flat.tsv", drop, extra)
    return run("check_model_timing.py", str(work), "--models", str(models), "--modes", "func")


def flat_port(name, port):
    for line in open(os.path.join(MODEL_CASE, name)):
        if line.startswith(f"port\t{port}\t"):
            return line
    raise AssertionError(f"no {port} in {name}")


def test_model_timing_within_bound(tmp_path):
    code, output = model_case(tmp_path)
    assert code == 0, output
    assert "check_model_timing: PASS (12 of 12 items passed)" in output


def test_model_timing_setup_moved(tmp_path):
    line = flat_port("func_SS_model.tsv", "s_axis_tlast")
    words = line.split("\t")
    moved = "\t".join(words[:2] + [f"{float(words[2]) - 10:.6f}"] + words[3:])
    code, output = model_case(tmp_path, {"func_SS_model.tsv": [(line, moved)]})
    assert code == 1, output
    assert failed_items(output) == {"func setup stream in"}
    assert "at s_axis_tlast" in output


def test_model_timing_missing_arc(tmp_path):
    code, output = model_case(tmp_path, drop=[("mbist_start", "hold_rising")])
    assert code == 1, output
    assert failed_items(output) == {"func SS arcs", "func FF arcs"}
    assert "no arc for mbist_start (hold)" in output


def test_model_timing_arc_on_held_port(tmp_path):
    code, output = model_case(tmp_path, extra=[("scan_en", "setup_rising")])
    assert code == 1, output
    assert "arcs on held ports scan_en" in output


def test_model_timing_untimed_interface(tmp_path):
    code, output = model_case(tmp_path)
    assert code == 0, output
    assert "func hold reset" in output and "no port of the interface is timed, in the model or flat" in output
    assert "untimed" in output


def test_model_timing_hold_only_in_model(tmp_path):
    line = flat_port("func_FF_model.tsv", "rst_n")
    words = line.split("\t")
    timed = "\t".join(words[:3] + ["12.000000"] + words[4:])
    code, output = model_case(tmp_path, {"func_FF_model.tsv": [(line, timed)]})
    assert code == 1, output
    assert failed_items(output) == {"func hold reset"}
    assert "model minus flat inf ps at rst_n" in output


def test_model_timing_missing_run(tmp_path):
    code, output = run("check_model_timing.py", str(tmp_path), "--models", str(tmp_path), "--modes", "func")
    assert code == 2, output
    assert "cannot run" in output


def test_model_top_budgets(tmp_path):
    sdc = tmp_path / "func.sdc"
    sdc.write_text(
        "# nearest the mean arrival of core_clk over the registers of this layout: 276.9 ps at SS and 188.6 ps at FF.\n"
        "set_input_delay -clock core_clk -reference_pin [get_pins {r/CLK}] -max 310.365 [get_ports a]\n"
        "set_output_delay -clock core_clk -reference_pin [get_pins {r/CLK}] -max 275.88 [get_ports y]\n")
    netlist = tmp_path / "final.v"
    netlist.write_text("module precoder (core_clk,\n    a,\n    y);\n input core_clk;\n input a;\n output y;\n\n wire n;\n")
    top = tmp_path / "top.v"
    out = tmp_path / "top.sdc"
    code, output = run("model_top.py", str(netlist), "--sdc", str(sdc), "--corner", "FF",
                       "--out-verilog", str(top), "--out-sdc", str(out))
    assert code == 0, output
    text = out.read_text()
    assert "-max 498.965 [get_ports a]" in text
    assert "-max 87.280 [get_ports y]" in text
    assert ".a(a)" in top.read_text()
    sdc.write_text(sdc.read_text().replace("mean arrival", "arrival"))
    code, output = run("model_top.py", str(netlist), "--sdc", str(sdc), "--corner", "FF",
                       "--out-verilog", str(top), "--out-sdc", str(out))
    assert code == 2, output
    assert "names no mean clock arrival" in output


# step records

def test_step_summary(tmp_path):
    environment = dict(os.environ, CI_STEP_DIR=str(tmp_path))
    script = os.path.join(SCRIPTS, "ci_step.py")
    for arguments in (["first", "--", "true"], ["second", "--", "false"], ["third", "--timeout", "1", "--", "sleep", "5"]):
        subprocess.run([sys.executable, script, *arguments], env=environment, capture_output=True, timeout=60)
    result = subprocess.run([sys.executable, script, "--summary"], env=environment, capture_output=True, text=True)
    assert result.returncode == 1
    assert result.stdout.splitlines()[-1] == "1 passed, 2 failed"


def test_step_pending(tmp_path):
    pending = tmp_path / "pending"
    pending.write_text("check_example  12 cells in a keep-out\n")
    environment = dict(os.environ, CI_STEP_DIR=str(tmp_path), CI_PENDING=str(pending))
    script = os.path.join(SCRIPTS, "ci_step.py")
    runs = [["listed-miss", "--pending", "check_example", "--", sys.executable, "-c", "raise SystemExit(1)"],
            ["unlisted-miss", "--pending", "check_other", "--", sys.executable, "-c", "raise SystemExit(1)"],
            ["cannot-run", "--pending", "check_example", "--", sys.executable, "-c", "raise SystemExit(2)"],
            ["stale-row", "--pending", "check_example", "--", sys.executable, "-c", "raise SystemExit(0)"]]
    for arguments in runs:
        subprocess.run([sys.executable, script, *arguments], env=environment, capture_output=True, timeout=60)
    result = subprocess.run([sys.executable, script, "--summary"], env=environment, capture_output=True, text=True)
    lines = result.stdout.splitlines()
    assert lines[-1] == "1 passed, 3 failed"
    assert any("listed-miss" in line and "pending: 12 cells in a keep-out" in line for line in lines)
    assert any("stale-row" in line and "must leave signoff/pending" in line for line in lines)


def test_step_records_of_lanes_side_by_side(tmp_path):
    environment = dict(os.environ, CI_STEP_DIR=str(tmp_path))
    script = os.path.join(SCRIPTS, "ci_step.py")
    steps = [subprocess.Popen([sys.executable, script, f"lane-{index}", "--", "true"], env=environment,
                              stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL) for index in range(12)]
    for step in steps:
        step.wait(timeout=60)
    rows = (tmp_path / "steps.tsv").read_text().splitlines()
    assert sorted(row.split("\t")[0] for row in rows) == sorted(f"lane-{index}" for index in range(12))
    assert all(len(row.split("\t")) == 4 for row in rows)


def test_step_summary_without_steps(tmp_path):
    environment = dict(os.environ, CI_STEP_DIR=str(tmp_path))
    result = subprocess.run([sys.executable, os.path.join(SCRIPTS, "ci_step.py"), "--summary"],
                            env=environment, capture_output=True, text=True)
    assert result.returncode == 1
    assert result.stdout.splitlines()[-1] == "0 passed, 0 failed"


if __name__ == "__main__":
    sys.exit(pytest.main([__file__, "-q"]))
