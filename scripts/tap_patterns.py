#!/usr/bin/env python3
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from faultsim import (NetlistError, StilError, StilPatterns, load_design, scan_path, simulate_stil,  # noqa: E402
                      stil_header)
from gatesim import read_ports  # noqa: E402

IDCODE = 0x1F0D0001
CLK_PULSES = 4
CODES = {"IDCODE": 0b0001, "MBIST_CTRL": 0b1000, "MBIST_STATUS": 0b1001, "BYPASS": 0b1111}
NEXT = {
    "TEST_LOGIC_RESET": ("RUN_TEST_IDLE", "TEST_LOGIC_RESET"),
    "RUN_TEST_IDLE": ("RUN_TEST_IDLE", "SELECT_DR"),
    "SELECT_DR": ("CAPTURE_DR", "SELECT_IR"),
    "CAPTURE_DR": ("SHIFT_DR", "EXIT1_DR"),
    "SHIFT_DR": ("SHIFT_DR", "EXIT1_DR"),
    "EXIT1_DR": ("PAUSE_DR", "UPDATE_DR"),
    "PAUSE_DR": ("PAUSE_DR", "EXIT2_DR"),
    "EXIT2_DR": ("SHIFT_DR", "UPDATE_DR"),
    "UPDATE_DR": ("RUN_TEST_IDLE", "SELECT_DR"),
    "SELECT_IR": ("CAPTURE_IR", "TEST_LOGIC_RESET"),
    "CAPTURE_IR": ("SHIFT_IR", "EXIT1_IR"),
    "SHIFT_IR": ("SHIFT_IR", "EXIT1_IR"),
    "EXIT1_IR": ("PAUSE_IR", "UPDATE_IR"),
    "PAUSE_IR": ("PAUSE_IR", "EXIT2_IR"),
    "EXIT2_IR": ("SHIFT_IR", "UPDATE_IR"),
    "UPDATE_IR": ("RUN_TEST_IDLE", "SELECT_DR"),
}


class Tap:
    """Cycle model of the TAP as the RTL describes it. Unknown bits are None. The status inputs come from the
    clk domain and are unknown unless set (status: done, any fail and the 39 fail flags)."""

    def __init__(self, status=None):
        self.status = status
        self.vectors = []
        self.arcs = set()
        self.reset()

    def reset(self):
        self.state = "TEST_LOGIC_RESET"
        self.ir = CODES["IDCODE"]
        self.ir_shift = [0, 0, 0, 0]
        self.dr = [0] * 41
        self.start = 0
        self.done_meta = self.done_seen = 0
        self.tdo = 0

    def hold_reset(self, count, clk="0"):
        for _ in range(count):
            self.reset()
            self.vectors.append({"trst_n": 0, "tms": 1, "tdi": 0, "tck": "0", "clk": clk, "tdo": self.tdo})

    def clock(self, tms, tdi):
        """One tck cycle. tdo is strobed before the rising edge and changes at the falling edge."""
        self.vectors.append({"trst_n": 1, "tms": tms, "tdi": tdi, "tck": "P", "clk": "0", "tdo": self.tdo})
        state, ir = self.state, self.ir
        self.arcs.add((state, tms))
        if state == "TEST_LOGIC_RESET":
            self.ir = CODES["IDCODE"]
        elif state == "CAPTURE_IR":
            self.ir_shift = [1, 0, 1, 0]
        elif state == "SHIFT_IR":
            self.ir_shift = self.ir_shift[1:] + [tdi]
        elif state == "UPDATE_IR":
            self.ir = sum(bit << index for index, bit in enumerate(self.ir_shift))
        if state == "CAPTURE_DR":
            if ir == CODES["IDCODE"]:
                self.dr[:32] = [(IDCODE >> index) & 1 for index in range(32)]
            elif ir == CODES["MBIST_CTRL"]:
                self.dr[0] = self.start
            elif ir == CODES["MBIST_STATUS"]:
                seen = self.done_seen
                if seen == 0:
                    self.dr = [0] * 41
                elif seen == 1 and self.status is not None:
                    self.dr = list(self.status)
                else:
                    self.dr = [None] * 41
            else:
                self.dr[0] = 0
        elif state == "SHIFT_DR":
            if ir == CODES["IDCODE"]:
                self.dr[:32] = self.dr[1:32] + [tdi]
            elif ir == CODES["MBIST_STATUS"]:
                self.dr = self.dr[1:] + [tdi]
            else:
                self.dr[0] = tdi
        elif state == "UPDATE_DR" and ir == CODES["MBIST_CTRL"]:
            self.start = self.dr[0]
        done = self.status[0] if self.status is not None else None
        self.done_seen, self.done_meta = self.done_meta, done
        self.state = NEXT[state][tms]
        if self.state == "SHIFT_IR":
            self.tdo = self.ir_shift[0]
        elif self.state == "SHIFT_DR":
            self.tdo = self.dr[0]
        else:
            self.tdo = 0

    def load_status(self, chains, done, fail):
        """Shift the top chains with clk pulsed and scan_en high, tck stopped. chains: {scan_in port: bits in
        time order}. The status registers then hold done and fail."""
        for cycle in range(len(next(iter(chains.values())))):
            vector = {"trst_n": 1, "tms": 0, "tdi": 0, "tck": "0", "clk": "P", "scan_en": 1, "tdo": self.tdo}
            vector.update({port: bits[cycle] for port, bits in chains.items()})
            self.vectors.append(vector)
        self.vectors.append({"trst_n": 1, "tms": 0, "tdi": 0, "tck": "0", "clk": "0", "tdo": self.tdo})
        self.status = [done, int(any(fail))] + list(fail)

    def walk(self, *moves):
        for tms in moves:
            self.clock(tms, 0)

    def shift(self, bits, pause_after=None):
        """Shift bits (first bit first) in Shift-DR or Shift-IR, leaving through Exit1 on the last one.
        With pause_after, the scan leaves for Pause after that many bits and comes back through Exit2."""
        for index, bit in enumerate(bits):
            last = index == len(bits) - 1
            if pause_after is not None and index == pause_after:
                self.clock(1, bit)
                self.walk(0, 0, 1, 0)
                continue
            self.clock(1 if last else 0, bit)

    def scan_ir(self, code, prefix=(), pause_after=None):
        """From Run-Test/Idle: Capture-IR, shift the prefix bits and then code, Update-IR, Run-Test/Idle."""
        self.walk(1, 1, 0, 0)
        self.shift(list(prefix) + [(code >> index) & 1 for index in range(4)], pause_after)
        self.walk(1, 0)

    def scan_dr(self, bits, pause_after=None):
        """From Run-Test/Idle: Capture-DR, shift, Update-DR, Run-Test/Idle."""
        self.walk(1, 0, 0)
        self.shift(bits, pause_after)
        self.walk(1, 0)


def pattern(length, seed):
    """A fixed pseudo-random bit sequence."""
    bits, value = [], seed
    for _ in range(length):
        value = (value * 1103515245 + 12345) & 0x7FFFFFFF
        bits.append((value >> 16) & 1)
    return bits


def status_chains(design, loads):
    """Scan-in data that leaves each status register with its bit of a load (done, fail bits), and every
    other flop before it on its chain and bist_en_reg at 0. Returns one {port: bits} per load."""
    names = ["u_bist_ctrl/status_done_reg"] + [f"u_bist_ctrl/status_fail_reg[{bit}]" for bit in range(39)]
    longest = {}
    for name in names + ["u_bist_ctrl/bist_en_reg"]:
        port, stages, _ = scan_path(design, name)
        if len(stages) > len(longest.get(port, [])):
            longest[port] = stages
    shifts = max(len(stages) for stages in longest.values())
    found = []
    for done, fail in loads:
        wanted = dict(zip(names, [done] + list(fail)))
        chains = {}
        for port, stages in longest.items():
            bits = [0] * shifts
            for depth, (name, parity) in enumerate(stages):
                bits[shifts - 1 - depth] = wanted.get(name, 0) ^ parity
            chains[port] = bits
        found.append(chains)
    return found


def main():
    parser = argparse.ArgumentParser(description="Write the TAP test set of the top as STIL.")
    parser.add_argument("--netlist", action="append", required=True,
                        help="the top's netlist (for its ports), then the partition's for --simulate")
    parser.add_argument("--out", required=True, help="STIL file to write (tap.stil)")
    parser.add_argument("--simulate", help="folder for a simulation of the written file on the netlists")
    parser.add_argument("--macro-model", action="append", default=[])
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--no-scan-load", action="store_true",
                        help="leave out the status reads over scan-loaded registers (netlists without chains)")
    args = parser.parse_args()

    # SEQUENCE
    # clk is pulsed with rst_n low first and then stopped, so the status registers of the memory-test
    # controller read 0 until they are loaded through their chains.
    tap = Tap(status=[0] * 41)
    tap.hold_reset(CLK_PULSES, clk="P")
    tap.hold_reset(3)

    # IDCODE after trst_n, then a walk through every Test-Logic-Reset and Run-Test/Idle arc
    tap.walk(1, 1, 1, 0, 0, 0)
    tap.scan_dr(pattern(64, 1))

    # instruction capture, IDCODE loaded through a pause
    tap.scan_ir(CODES["IDCODE"], prefix=[1, 0, 1, 1], pause_after=2)
    tap.scan_dr(pattern(40, 2), pause_after=20)

    # Capture-DR straight to Exit1, Exit2 straight to Update, Update-DR to Select-DR
    tap.walk(1, 0, 1, 1, 1)
    tap.walk(0, 0, 0, 1, 0, 1, 1, 0)

    # Capture-IR straight to Exit1, Exit2-IR straight to Update, Update-IR to Select-DR
    tap.walk(1, 1, 0, 1, 0, 0, 1, 0, 0, 1, 0, 1, 1, 1, 1, 1, 0)

    # BYPASS and every code that decodes to it
    for code in [CODES["BYPASS"]] + [code for code in range(16) if code not in CODES.values()]:
        tap.scan_ir(code)
        tap.scan_dr(pattern(9, 10 + code))

    # reset in the middle of a scan with the start request and tdo at 1, then IDCODE from trst_n
    tap.scan_ir(CODES["MBIST_CTRL"])
    tap.scan_dr([1])
    tap.walk(1, 0, 0)
    tap.clock(0, 1)
    tap.clock(0, 1)
    tap.hold_reset(2)
    tap.walk(0, 1, 0, 0)
    tap.shift(pattern(36, 3))
    tap.walk(1, 0)

    # trst_n in every other state, then IDCODE
    paths = [(0,), (0, 1), (0, 1, 0), (0, 1, 0, 0), (0, 1, 0, 1), (0, 1, 0, 1, 0), (0, 1, 0, 1, 0, 1), (0, 1, 0, 1, 1),
             (0, 1, 1), (0, 1, 1, 0), (0, 1, 1, 0, 0), (0, 1, 1, 0, 1), (0, 1, 1, 0, 1, 0), (0, 1, 1, 0, 1, 0, 1),
             (0, 1, 1, 0, 1, 1)]
    for index, path in enumerate(paths):
        tap.walk(1, 1, 1, 1, 1, *path)
        tap.hold_reset(1)
        tap.walk(0, 1, 0, 0)
        tap.shift(pattern(8, 40 + index))
        tap.walk(1, 0)

    # MBIST_CTRL: capture 0 after the reset, write 1 and read it back, write 0 and read it back
    tap.scan_ir(CODES["MBIST_CTRL"])
    tap.scan_dr([1])
    tap.scan_dr([0, 1, 1, 0])
    tap.scan_dr([0])
    tap.scan_dr([0])

    # the start request holds through the updates of other instructions
    tap.scan_ir(CODES["MBIST_CTRL"])
    tap.scan_dr([1])
    tap.scan_ir(CODES["BYPASS"])
    tap.scan_dr([0, 0])
    tap.scan_ir(CODES["MBIST_STATUS"])
    tap.scan_dr([0] * 4)
    tap.scan_ir(CODES["MBIST_CTRL"])
    tap.scan_dr([0])
    tap.scan_ir(CODES["IDCODE"])
    tap.scan_dr([1] * 3)
    tap.scan_ir(CODES["BYPASS"])
    tap.scan_dr([1, 1])
    tap.scan_ir(CODES["MBIST_CTRL"])
    tap.scan_dr([0])

    # MBIST_STATUS: captured zeros over data, ones, then data again
    tap.scan_ir(CODES["MBIST_STATUS"])
    tap.scan_dr(pattern(90, 4))
    tap.scan_dr([1] * 41)
    tap.scan_dr(pattern(45, 6))

    # MBIST_STATUS over scan-loaded status: done alone, every fail, each fail alone, every fail without done
    # bist_en_reg and every other flop ahead of the status registers on their chains are loaded with 0, and
    # rst_n stays low so that the start synchronizer cannot see the request.
    if not args.no_scan_load:
        loads = [(1, [0] * 39), (1, [1] * 39)] + [(1, [int(bit == one) for bit in range(39)]) for one in range(39)]
        loads.append((0, [1] * 39))
        try:
            design = load_design(args.netlist[0], "pfd_top")
            chains = status_chains(design, loads)
        except (NetlistError, OSError) as error:
            sys.exit(f"FAIL tap patterns: {error}")
        for index, ((done, fail), data) in enumerate(zip(loads, chains)):
            tap.load_status(data, done, fail)
            tap.scan_dr(pattern(41, 100 + index), pause_after=5 + 7 * index % 33)

    # IDCODE after Test-Logic-Reset reached through tms
    tap.scan_ir(CODES["BYPASS"])
    tap.walk(1, 1, 1, 1, 1, 0)
    tap.scan_dr(pattern(34, 5))
    tap.walk(1, 1, 1, 1, 1)

    # STIL
    ports = read_ports(args.netlist, "pfd_top")
    if ports is None:
        sys.exit(f"FAIL tap patterns: no module pfd_top in {', '.join(args.netlist)}")
    for name in ("tck", "tms", "tdi", "tdo", "trst_n", "test_mode", "scan_en", "rst_n", "clk"):
        if name not in ports:
            sys.exit(f"FAIL tap patterns: pfd_top has no port {name}")
    lines, bits, inputs, outputs = stil_header("pfd_top tap", [(name, direction, width) for name, (direction, width)
                                                              in ports.items()])
    held = {"test_mode": 1}
    lines += [
        "Timing {",
        '  WaveformTable "tap" {',
        "    Period '20ns';",
        "    Waveforms {",
        "      \"_pi\" { 01 { '0ns' D/U; } }",
    ]
    lines += [f"      \"{name}\" {{ 01 {{ '0ns' D/U; }} }}" for name, direction in bits
              if direction == "input" and name not in inputs and name not in ("tck", "clk")]
    lines += [
        "      \"tck\" { 0 { '0ns' D; } P { '0ns' D; '10ns' U; '20ns' D; } }",
        "      \"clk\" { 0 { '0ns' D; } P { '0ns' D; '5ns' U; '15ns' D; } }",
        "      \"_po\" { LHX { '0ns' X; '9ns' L/H/X; } }",
    ]
    lines += [f"      \"{name}\" {{ X {{ '0ns' X; }} }}" for name, direction in bits
              if direction == "output" and name not in outputs]
    lines += ["    }", "  }", "}",
              'PatternBurst "burst" { PatList { "tap"; } }',
              'PatternExec { PatternBurst "burst"; }',
              'Pattern "tap" {',
              '  W "tap";']
    strobe = {None: "X", 0: "L", 1: "H"}
    optional = ["clk", "scan_en"] + sorted({name for vector in tap.vectors for name in vector
                                            if name.startswith("scan_in[")})
    for index, vector in enumerate(tap.vectors):
        if index == 0:
            values = "".join(str(vector[name]) if name in vector else str(held.get(name, 0)) for name in inputs)
            fixed = " ".join(f'"{name}"=0;' for name, direction in bits
                             if direction == "input" and name not in inputs and name not in ("tck", "clk"))
            expect = "".join(strobe[vector["tdo"]] if name == "tdo" else "X" for name in outputs)
            unload = " ".join(f'"{name}"=X;' for name, direction in bits
                              if direction == "output" and name not in outputs)
            lines.append(f'  "pattern 0": V {{ "_pi"={values}; {fixed} "clk"={vector["clk"]}; "tck"={vector["tck"]}; '
                         f'"_po"={expect}; {unload} }}')
        else:
            changed = "".join(f'"{name}"={vector.get(name, 0)}; ' for name in optional
                              if vector.get(name, 0) != tap.vectors[index - 1].get(name, 0))
            lines.append(f'  V {{ "trst_n"={vector["trst_n"]}; "tms"={vector["tms"]}; "tdi"={vector["tdi"]}; '
                         f'{changed}"tck"={vector["tck"]}; "tdo"={strobe[vector["tdo"]]}; }}')
    lines.append("}")
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    known = sum(vector["tdo"] is not None for vector in tap.vectors)
    print(f"tap patterns: {len(tap.vectors)} vectors, {known} tdo strobes, {len(tap.arcs)} of 32 state arcs, "
          f"written to {args.out}")
    if not args.simulate:
        return

    # SIMULATION
    missing = [path for path in args.netlist + args.macro_model if not os.path.isfile(path)]
    if missing:
        sys.exit(f"FAIL tap patterns: {', '.join(missing)} missing")
    try:
        vectors, strobed, mismatches, problem = simulate_stil(StilPatterns(args.out), ports,
                                                              args.netlist + args.macro_model, args.simulate,
                                                              args.timeout)
    except StilError as error:
        vectors, strobed, mismatches, problem = None, None, [], str(error)
    if problem:
        sys.exit(f"FAIL tap simulation: {problem}")
    ok = vectors == len(tap.vectors) and strobed == known and not mismatches
    print(f"{'PASS' if ok else 'FAIL'} tap simulation: {vectors} vectors, {strobed} of {known} strobes, "
          f"{len(mismatches)} mismatches" + "".join(f"; {line}" for line in mismatches[:5]))
    sys.exit(0 if ok else 1)


if __name__ == "__main__":
    main()
