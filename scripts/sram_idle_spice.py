#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

SUPPLY = 1.8
PERIOD = 8.928e-9
EDGE = 0.1e-9
HIGH = 0.8 * SUPPLY
LOW = 0.2 * SUPPLY
ROWS = 128
MACRO = "sky130_sram_2kbyte_1rw1r_32x512_8"
CELL = "sky130_fd_bd_sram__openram_dp_cell"
DUMMY = "sky130_fd_bd_sram__openram_dp_cell_dummy"
# csb and web flops of control_logic_r and control_logic_rw
SELECT_FLOP = "xcontrol.xctrl_dffs.xdff_r0_c0"
WRITE_FLOP = "xcontrol.xctrl_dffs.xdff_r1_c0"

CASES = ("tie_low", "tie_high", "idle_selected", "idle_deselected")


def pwl(points):
    return "pwl(" + " ".join(f"{t:.9e} {v:g}" for t, v in points) + ")"


def steps(initial, changes):
    points = [(0.0, initial)]
    level = initial
    for moment, value in changes:
        if value != level:
            points += [(moment, level), (moment + EDGE, value)]
            level = value
    return points


def volts(value):
    return SUPPLY if value else 0.0


def header(title, arguments):
    return [
        f"* {title}",
        f".lib {arguments.models} {arguments.corner}",
        f".include {arguments.netlist}",
        f".temp {arguments.temp}",
        ".option noinit klu chgtol=1e-16",
        f"Vsupply vdd 0 {SUPPLY}",
        "",
    ]


# The master node (a_n8_115) and the slave (on, qint) are both set, so the state holds with the clock at either level.
def flop_state(flop, value):
    inner = f"{flop}.xdff_buf_dff"
    return [f"v({flop}.qint)={volts(value)}", f"v({inner}.a_n8_115#)={volts(value)}",
            f"v({inner}.a_11_624#)={volts(1 - value)}", f"v({inner}.on)={volts(1 - value)}"]


def control(tran, measures):
    lines = [".control", tran]
    lines += [f"meas tran {name} {spec}" for name, spec in measures]
    return lines + [".endc", ".end", ""]


# PORT-1 CONTROL AND WORD LINES WITH A TIED CLOCK
# control_logic_r and port_address_0 of the macro, with port 1's replica column and its precharge, as in bank.
# The select flop is started in the selected state (as after a power-up) and no clock edge ever reaches it.
def tie_deck(arguments, clock_level):
    row = arguments.row
    address = [(row >> bit) & 1 for bit in range(7)]
    lines = header(f"SRAM port 1 with clk1 tied {'high' if clock_level else 'low'} and csb1 high", arguments)
    lines += [
        f"Vclock clk 0 {volts(clock_level)}",
        f"Vselect csb 0 {SUPPLY}",
        *(f"Vaddress{bit} addr_{bit} 0 {volts(address[bit])}" for bit in range(7)),
        "",
        "Xcontrol csb clk rbl_bl s_en p_en_bar wl_en clk_buf vdd 0 control_logic_r",
        "Xaddress " + " ".join(f"addr_{bit}" for bit in range(7)) + " wl_en "
        + " ".join(f"wl_{index}" for index in range(ROWS)) + " rbl_wl vdd 0 port_address_0",
        "Xprecharge rbl_bl rbl_br p_en_bar vdd precharge_1",
    ]
    replica_lines = ["0", "0"]
    for index in range(ROWS):
        replica_lines += ["0", f"wl_{index}"]
    replica_lines += ["0", "rbl_wl"]
    lines += ["Xreplica spare_bl rbl_bl spare_br rbl_br " + " ".join(replica_lines) + " vdd 0 replica_column_0", ""]

    # Power-up state of the select flop
    lines += [".ic " + " ".join(flop_state(SELECT_FLOP, 0)),
              f".ic v(rbl_bl)={SUPPLY} v(rbl_br)={SUPPLY} v(spare_bl)={SUPPLY} v(spare_br)={SUPPLY}", ""]

    stop = arguments.idle
    other = (row + 1) % ROWS
    measures = [
        ("select_end", f"find v(xcontrol.cs) at={stop:.9e}"),
        ("wl_en_max", f"max v(wl_en) from=1e-9 to={stop:.9e}"),
        ("wl_en_end", f"find v(wl_en) at={stop:.9e}"),
        ("row_max", f"max v(wl_{row}) from=1e-9 to={stop:.9e}"),
        ("row_end", f"find v(wl_{row}) at={stop:.9e}"),
        ("other_row_end", f"find v(wl_{other}) at={stop:.9e}"),
        ("p_en_bar_end", f"find v(p_en_bar) at={stop:.9e}"),
        ("s_en_end", f"find v(s_en) at={stop:.9e}"),
        ("rbl_bl_end", f"find v(rbl_bl) at={stop:.9e}"),
    ]
    return lines + control(f"tran 1e-9 {stop:.9e} 0 {stop / 200:.9e}", measures), measures


def judge_tie(values, arguments):
    row = arguments.row
    summary = (f"wl_en {shown(values['wl_en_end'])} V (max {shown(values['wl_en_max'])}), word line {row} "
               f"{shown(values['row_end'])} V (max {shown(values['row_max'])}), select flop cs "
               f"{shown(values['select_end'])} V")
    if values["select_end"] < HIGH:
        return False, f"select flop did not hold the selected state, {summary}"
    if max(values["wl_en_max"], values["row_max"]) > LOW:
        return False, f"idle word line ON, {summary}"
    return True, f"idle word line off, {summary}"


# REDUCED COLUMN OF PORT 0
# control_logic_rw drives one word line driver, the replica word line driver and the kit's replica column. Each data
# bit has its column-mux group (four columns unless --columns gives fewer) at full height, 128 cells and two dummy
# rows, with its precharge, column mux, sense amplifier and write driver. The decoder, address and data flops are
# static in the idle, so they are left out: the decoded row is tied high and the data input drives the write driver.
def column_deck(arguments, deselect):
    word = arguments.word
    bits = len(word)
    row = arguments.row
    lines = header(f"SRAM port 0 idle after a write, {'deselected' if deselect else 'selected'} at the last edge",
                   arguments)

    # Schedule: a read of the old word, the write, the idle stretch, a read of the new word
    first = 5e-9
    write = first + PERIOD
    read = write + arguments.idle
    stop = read + PERIOD + 2e-9
    cycles = [(first, 0, 1), (write, 0, 0)]
    if deselect:
        cycles.append((write + PERIOD, 1, 1))
    cycles += [(read, 0, 1), (read + PERIOD, 1, 1)]

    clock = [(0.0, 0.0)]
    for edge, _, _ in cycles:
        clock += [(edge, 0.0), (edge + EDGE, SUPPLY), (edge + PERIOD / 2, SUPPLY), (edge + PERIOD / 2 + EDGE, 0.0)]
    select = steps(SUPPLY, [(edge - PERIOD / 2, volts(level)) for edge, level, _ in cycles])
    write_bar = steps(SUPPLY, [(edge - PERIOD / 2, volts(level)) for edge, _, level in cycles])
    lines += [
        f"Vclock clk 0 {pwl(clock)}",
        f"Vselect csb 0 {pwl(select)}",
        f"Vwrite web 0 {pwl(write_bar)}",
        f"Vmask wmask 0 {SUPPLY}",
        f"Vport1 p_en_bar1 0 {SUPPLY}",
        f"Vcolumn0 sel_0 0 {SUPPLY}",
        *(f"Vcolumn{column} sel_{column} 0 0" for column in (1, 2, 3)),
    ]

    # Data flop output changes just after the write edge and again at the read edge
    old = [1 - int(bit) for bit in word]
    new = [int(bit) for bit in word]
    for bit in range(bits):
        data = steps(volts(old[bit]), [(write + 0.3e-9, volts(new[bit])), (read + 0.3e-9, volts(old[bit]))])
        lines.append(f"Vdata{bit} din_{bit} 0 {pwl(data)}")

    lines.append("")

    lines += [
        "Xcontrol csb web clk rbl_bl s_en w_en p_en_bar wl_en clk_buf vdd 0 control_logic_rw",
        "Xdriver vdd wl_en wl_row vdd 0 wordline_driver",
        "Xreplica_driver wl_en vdd rbl_wl vdd 0 and2_dec_0",
        "Xmask wmask w_en write_enable vdd 0 pand2",
        "Xprecharge_replica rbl_bl rbl_br p_en_bar vdd precharge_0",
    ]
    replica_lines = ["rbl_wl", "0"]
    for index in range(ROWS):
        replica_lines += ["wl_row" if index == row else "0", "0"]
    replica_lines += ["0", "0"]
    lines += ["Xreplica rbl_bl rbl_bl1 rbl_br rbl_br1 " + " ".join(replica_lines) + " vdd 0 replica_column", ""]

    initial = []
    for bit in range(bits):
        lines += [
            f"Xsense{bit} bl_out_{bit} br_out_{bit} dout_{bit} s_en vdd 0 sky130_fd_bd_sram__openram_sense_amp",
            f"Xwrite{bit} din_{bit} bl_out_{bit} br_out_{bit} write_enable vdd 0 "
            "sky130_fd_bd_sram__openram_write_driver",
        ]
        for column in range(arguments.columns):
            suffix = f"{bit}_{column}"
            bitline = f"bl_{suffix} br_{suffix} bl1_{suffix} br1_{suffix}"
            lines += [
                f"Xmux{suffix} bl_{suffix} br_{suffix} bl_out_{bit} br_out_{bit} sel_{column} 0 column_mux",
                f"Xprecharge{suffix} bl_{suffix} br_{suffix} p_en_bar vdd precharge_0",
                f"Xprecharge1_{suffix} bl1_{suffix} br1_{suffix} p_en_bar1 vdd precharge_1",
                f"Xdummy{suffix}_0 {bitline} rbl_wl 0 vdd 0 {DUMMY}",
                f"Xdummy{suffix}_1 {bitline} 0 0 vdd 0 {DUMMY}",
            ]
            # The row starts with the old word in every column, and only column 0 is written. Every other row
            # holds the opposite of its column's row cell during the idle, which leaks the high bit line most.
            held = new[bit] if column == 0 else old[bit]
            for index in range(ROWS):
                word_line = "wl_row" if index == row else "0"
                lines.append(f"Xcell{suffix}_{index} {bitline} {word_line} 0 vdd 0 {CELL}")
                initial.append((f"xcell{suffix}_{index}", old[bit] if index == row else 1 - held))
            initial += [(f"bl_{suffix}", 1), (f"br_{suffix}", 1), (f"bl1_{suffix}", 1), (f"br1_{suffix}", 1)]
        lines.append("")
    initial += [(node, 1) for node in ("rbl_bl", "rbl_br", "rbl_bl1", "rbl_br1")]

    # Old word in the row, precharged bit lines, port deselected
    for start in range(0, len(initial), 8):
        chunk = []
        for node, value in initial[start:start + 8]:
            if node.startswith("xcell"):
                chunk += [f"v({node}.q)={volts(value)}", f"v({node}.q_bar)={volts(1 - value)}"]
            else:
                chunk.append(f"v({node})={volts(value)}")
        lines.append(".ic " + " ".join(chunk))
    lines += [".ic " + " ".join(flop_state(SELECT_FLOP, 1)), ".ic " + " ".join(flop_state(WRITE_FLOP, 1)), ""]

    # Fault: the high bit line of bit 0 pulled to ground through the idle stretch
    if arguments.force_bitline:
        high_side = "bl_0_0" if new[0] else "br_0_0"
        force = steps(0.0, [(write + PERIOD, SUPPLY), (read - 1e-9, 0.0)])
        lines += [f"Vforce force 0 {pwl(force)}", f"Sforce {high_side} 0 force 0 forcing",
                  ".model forcing sw vt=0.9 vh=0.1 ron=1e3 roff=1e15", ""]

    idle_start = write + PERIOD
    idle_end = read - 0.5e-9
    moments = {"early": idle_start + arguments.idle / 100, "middle": (idle_start + read) / 2, "end": idle_end,
               "after": stop - 0.5e-9}
    measures = [
        ("first_dout_" + str(bit), f"find v(dout_{bit}) at={first + PERIOD - 0.05e-9:.9e}") for bit in range(bits)
    ]
    measures += [(f"read_dout_{bit}", f"find v(dout_{bit}) at={read + PERIOD - 0.05e-9:.9e}") for bit in range(bits)]
    for label, moment in moments.items():
        measures += [
            (f"wl_en_{label}", f"find v(wl_en) at={moment:.9e}"),
            (f"wl_row_{label}", f"find v(wl_row) at={moment:.9e}"),
            (f"w_en_{label}", f"find v(w_en) at={moment:.9e}"),
            (f"s_en_{label}", f"find v(s_en) at={moment:.9e}"),
            (f"p_en_bar_{label}", f"find v(p_en_bar) at={moment:.9e}"),
            (f"select_{label}", f"find v(xcontrol.cs) at={moment:.9e}"),
            (f"rbl_bl_{label}", f"find v(rbl_bl) at={moment:.9e}"),
        ]
        for bit in range(bits):
            for column in range(arguments.columns):
                suffix = f"{bit}_{column}"
                measures += [
                    (f"q_{suffix}_{label}", f"find v(xcell{suffix}_{row}.q) at={moment:.9e}"),
                    (f"qb_{suffix}_{label}", f"find v(xcell{suffix}_{row}.q_bar) at={moment:.9e}"),
                    (f"bl_{suffix}_{label}", f"find v(bl_{suffix}) at={moment:.9e}"),
                    (f"br_{suffix}_{label}", f"find v(br_{suffix}) at={moment:.9e}"),
                ]
                for neighbour in sorted({(row - 1) % ROWS, (row + 1) % ROWS, 0, ROWS - 1} - {row}):
                    measures.append((f"q_{suffix}_row{neighbour}_{label}",
                                     f"find v(xcell{suffix}_{neighbour}.q) at={moment:.9e}"))
    measures += [("w_en_max_idle", f"max v(w_en) from={idle_start + 5e-9:.9e} to={idle_end:.9e}"),
                 ("wl_en_max_idle", f"max v(wl_en) from={idle_start + 5e-9:.9e} to={idle_end:.9e}")]
    tran = f"tran 1e-11 {stop:.9e} 0 {arguments.max_step:.9e}"
    return lines + control(tran, measures), measures


def shown(level):
    return f"{round(level, 3) + 0.0:.3f}"


def logic(level):
    if level > HIGH:
        return 1
    if level < LOW:
        return 0
    return None


def judge_column(values, arguments):
    word = arguments.word
    expect = arguments.expect or word
    bits = len(word)
    old = [1 - int(bit) for bit in word]
    new = [int(bit) for bit in word]
    row = arguments.row
    faults = []

    first = [logic(values[f"first_dout_{bit}"]) for bit in range(bits)]
    if first != old:
        faults.append("first read returned " + "".join("x" if bit is None else str(bit) for bit in first))

    for label in ("end", "after"):
        for bit in range(bits):
            for column in range(arguments.columns):
                suffix = f"{bit}_{column}"
                held = new[bit] if column == 0 else old[bit]
                if (logic(values[f"q_{suffix}_{label}"]), logic(values[f"qb_{suffix}_{label}"])) != (held, 1 - held):
                    faults.append(f"row {row} bit {bit} column {column} at {label}: q "
                                  f"{shown(values[f'q_{suffix}_{label}'])} V, q_bar "
                                  f"{shown(values[f'qb_{suffix}_{label}'])} V")
                for name in values:
                    if name.startswith(f"q_{suffix}_row") and name.endswith(f"_{label}"):
                        if logic(values[name]) != 1 - held:
                            faults.append(f"{name} {shown(values[name])} V")

    read = [logic(values[f"read_dout_{bit}"]) for bit in range(bits)]
    read_text = "".join("x" if bit is None else str(bit) for bit in read)
    if read_text != expect:
        faults.append(f"read returned {read_text}, expected {expect}")

    bitlines = ", ".join(f"bit {bit} bl/br {shown(values[f'bl_{bit}_0_end'])}/{shown(values[f'br_{bit}_0_end'])} V"
                         for bit in range(bits))
    summary = (f"idle {arguments.idle * 1e3:g} ms, wl_en {shown(values['wl_en_end'])} V, word line "
               f"{shown(values['wl_row_end'])} V, w_en max {shown(values['w_en_max_idle'])} V, {bitlines} at the end, "
               f"read {read_text}")
    if faults:
        return False, f"{summary}; " + "; ".join(faults[:6])
    return True, f"word {word} kept, {summary}"


def parse(log, measures):
    values = {}
    for line in log.splitlines():
        match = re.match(r"^(\w+)\s+=\s+([-+]?[0-9.]+(?:e[-+]?\d+)?)", line.strip(), re.IGNORECASE)
        if match:
            values[match.group(1).lower()] = float(match.group(2))
    missing = [name for name, _ in measures if name.lower() not in values]
    return values, missing


ERRORS = re.compile(r"error|warning|non-existent|timestep too small|singular matrix|aborted|no such|cannot|not found",
                    re.IGNORECASE)


def run(case, arguments):
    folder = Path(arguments.build) / case
    folder.mkdir(parents=True, exist_ok=True)
    if case in ("tie_low", "tie_high"):
        deck, measures = tie_deck(arguments, case == "tie_high")
        judge = judge_tie
    else:
        deck, measures = column_deck(arguments, case == "idle_deselected")
        judge = judge_column
    (folder / ".spiceinit").write_text(
        f"set ngbehavior=hsa\nset ng_nomodcheck\nset num_threads={arguments.threads}\n")
    (folder / "deck.sp").write_text("\n".join(deck))

    start = time.time()
    try:
        result = subprocess.run(["ngspice", "-b", "deck.sp"], cwd=folder, capture_output=True, text=True,
                                timeout=arguments.timeout)
        log = result.stdout + result.stderr
        status = result.returncode
    except subprocess.TimeoutExpired:
        return False, f"ngspice ran past {arguments.timeout} s", time.time() - start
    except OSError as error:
        return False, f"ngspice did not start: {error}", time.time() - start
    elapsed = time.time() - start
    (folder / "ngspice.log").write_text(log)

    errors = [line.strip() for line in log.splitlines() if ERRORS.search(line)]
    if status != 0 or errors:
        return False, f"ngspice exit {status}: " + "; ".join(errors[:3]), elapsed
    values, missing = parse(log, measures)
    if missing:
        return False, f"{len(missing)} measurements not found, first {missing[0]}", elapsed
    (folder / "measures.txt").write_text("".join(f"{name} {values[name.lower()]:.6g}\n" for name, _ in measures))
    passed, text = judge(values, arguments)
    return passed, text, elapsed


def main():
    parser = argparse.ArgumentParser()
    pdk = os.environ.get("PDK_ROOT", "/opt/pdk")
    parser.add_argument("build")
    parser.add_argument("cases", nargs="*", default=list(CASES))
    parser.add_argument("--netlist", default=f"{pdk}/sky130A/libs.ref/sky130_sram_macros/spice/{MACRO}.spice")
    parser.add_argument("--models", default=f"{pdk}/sky130A/libs.tech/combined/sky130.lib.spice")
    parser.add_argument("--corner", default="tt")
    parser.add_argument("--temp", type=float, default=27.0)
    parser.add_argument("--idle", type=float, required=True, help="longest idle stretch in seconds")
    parser.add_argument("--row", type=int, default=77)
    parser.add_argument("--word", default="10", help="bits written, bit 0 first")
    parser.add_argument("--expect", help="bits the read must return, the written word unless given")
    parser.add_argument("--force-bitline", action="store_true",
                        help="pull the high bit line of bit 0 to ground through the idle stretch")
    parser.add_argument("--columns", type=int, choices=(1, 2, 3, 4), default=4, help="columns of each mux group")
    parser.add_argument("--max-step", type=float, default=2e-6, help="time step bound in the idle stretch")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=float, default=3600)
    arguments = parser.parse_args()

    for path in (arguments.netlist, arguments.models):
        if not os.path.isfile(path):
            print(f"FAIL all: {path} is missing")
            return 1
    if not re.fullmatch(r"[01]+", arguments.word) or (arguments.expect and len(arguments.expect) != len(arguments.word)):
        print("FAIL all: --word and --expect must be bit strings of one length")
        return 1
    unknown = [case for case in arguments.cases if case not in CASES]
    if unknown:
        print(f"FAIL all: unknown case {unknown[0]}, cases are {' '.join(CASES)}")
        return 1
    arguments.netlist = os.path.abspath(arguments.netlist)
    arguments.models = os.path.abspath(arguments.models)

    failed = 0
    for case in arguments.cases:
        passed, text, elapsed = run(case, arguments)
        print(f"{'PASS' if passed else 'FAIL'} {case}: {text} ({elapsed:.0f} s)", flush=True)
        failed += not passed
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
