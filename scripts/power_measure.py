# ==============================================================================
# power_measure.py  Power of a signed-off database by group, unit and clock part
# ==============================================================================
# Run under OpenROAD's Python:
#
#   openroad -python -no_init -no_splash scripts/power_measure.py -- \
#       ODB SIGNOFF_DIR [SRAM_MASTER]
#
# ODB is the database that was signed off and SIGNOFF_DIR the folder of its
# sign-off run (build/signoff/NAME). The power of each instance is the sign-off
# command's own (power/instances.tsv, workload run, typical corner, extracted
# parasitics); the figures by group are its report.json. This script only
# sorts instances into units and into parts of the clock network, and reads
# the workload activity (activity/activity.tcl) at clock gate enables and
# SRAM controls. It computes no power of its own.
#
# The clock network is traced from the clk and pclk ports through buffers,
# inverters and clock gates to the clock pins of registers and SRAMs. A
# buffer ahead of every clock gate is "ungated"; one behind a gate is
# "gated". A register on a gated net counts as gated. Any instance, input or
# report line that cannot be read stops the script with an error.
# ==============================================================================

import collections
import json
import math
import os
import re
import sys

import odb

CLOCK_PORTS = ("clk", "pclk")
GATE_RE = re.compile(r"^sg13g2_s?lgcp_")
BUFFER_RE = re.compile(r"^sg13g2_(buf|inv)_")
FILL_RE = re.compile(r"^sg13g2_(fill|decap)_|^sg13g2_antennanp$")

# Units of the plan, by the first level of the instance name
UNITS = [
    ("banks", re.compile(r"^g_bank\[")),
    ("cube control", re.compile(r"^u_cube_ctrl/")),
    ("row statistics and sorter", re.compile(r"^u_row_stats/")),
    ("excision and rescale", re.compile(r"^u_excise/")),
    ("input and output buffers", re.compile(r"^u_(in|out)_buffer/")),
    ("registers and crossings", re.compile(r"^u_(apb_regs|cdc_handshake)/")),
    ("reset synchronisers", re.compile(r"^u_(clk|pclk)_reset_sync/")),
    ("spares", re.compile(r"^spare_")),
]


def fail(message):
    print("power_measure: FAIL: " + message)
    sys.exit(1)


def arguments():
    args = [a for a in sys.argv[1:] if a != "--"]
    if len(args) < 2:
        fail("usage: power_measure.py ODB SIGNOFF_DIR [SRAM_MASTER]")
    sram = args[2] if len(args) > 2 else "RM_IHPSG13_1P_1024x64_c2_bm_bist"
    return args[0], args[1], sram


def plain(name):
    return name.replace("\\", "")


def read_power(path):
    power = {}
    with open(path) as f:
        header = f.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail("unexpected header in " + path)
        for number, line in enumerate(f, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail("%s:%d has %d fields" % (path, number, len(fields)))
            try:
                values = [float(v) for v in fields[2:]]
            except ValueError:
                fail("%s:%d is not numeric" % (path, number))
            power[fields[0]] = (fields[1], values)
    if not power:
        fail(path + " is empty")
    return power


ACTIVITY_RE = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    activity = {}
    with open(path) as f:
        for number, line in enumerate(f, 1):
            if line.startswith("foreach {objects setter}"):
                # The file's own code that applies the table follows it
                break
            match = ACTIVITY_RE.match(line.strip())
            if not match:
                fail("%s:%d not read: %s" % (path, number, line.strip()[:80]))
            key = match.group(1).replace("\\", "")
            activity[key] = (float(match.group(2)), float(match.group(3)))
        else:
            fail(path + " ends before the code that applies it")
    return activity


def pin_key(inst_name, pin):
    # The activity file writes hierarchy separators as dots
    return plain(inst_name).replace("/", ".") + "." + pin


def unit_of(name):
    for unit, pattern in UNITS:
        if pattern.match(name):
            return unit
    return "top level"


def net_length_um(net, dbu):
    wire = net.getWire()
    if wire is None:
        return 0.0
    return wire.getLength() / dbu


def trace_clocks(block, sram_master):
    """Returns role, gate and clock of every instance on a clock network."""
    dbu = block.getDbUnitsPerMicron()
    roles = {}
    wire = collections.defaultdict(float)
    for port in CLOCK_PORTS:
        bterm = block.findBTerm(port)
        if bterm is None or bterm.getNet() is None:
            fail("clock port %s not found" % port)
        start = bterm.getNet()
        wire[(port, "ungated")] += net_length_um(start, dbu)
        queue = [(start, None, False)]
        seen = set()
        while queue:
            net, gate, spare = queue.pop()
            # The spare flip-flops of a region have a tap of their own
            spare = spare or bool(re.match(r"^clk_tap_.*_spares", net.getName()))
            if net.getName() in seen:
                continue
            seen.add(net.getName())
            for iterm in net.getITerms():
                if not iterm.isInputSignal() and iterm.getIoType() != "INPUT":
                    continue
                inst = iterm.getInst()
                name = plain(inst.getName())
                master = inst.getMaster().getName()
                pin = iterm.getMTerm().getName()
                if FILL_RE.match(master):
                    continue
                if GATE_RE.match(master):
                    if pin != "CLK":
                        continue
                    roles[name] = ("clock gate", gate, port)
                    gclk = inst.findITerm("GCLK").getNet()
                    if gclk is not None:
                        wire[(port, "gated")] += net_length_um(gclk, dbu)
                        queue.append((gclk, name, spare))
                elif BUFFER_RE.match(master):
                    part = "spare tap" if spare else "ungated" if gate is None else "gated"
                    roles[name] = ("clock buffer " + part, gate, port)
                    for out in inst.getITerms():
                        if out.isOutputSignal() and out.getNet() is not None:
                            wire[(port, part)] += net_length_um(out.getNet(), dbu)
                            queue.append((out.getNet(), gate, spare))
                elif master == sram_master:
                    roles[name] = ("SRAM", gate, port)
                elif inst.getMaster().isSequential() or re.match(r"^sg13g2_(s?df|dll|dlh)", master):
                    kind = "register gated" if gate is not None else "register ungated"
                    roles[name] = (kind, gate, port)
                else:
                    roles.setdefault(name, ("clock load other", gate, port))
    return roles, wire


def main():
    odb_path, signoff_dir, sram_master = arguments()
    for path in (odb_path, signoff_dir):
        if not os.path.exists(path):
            fail(path + " not found")
    report = json.load(open(os.path.join(signoff_dir, "report.json")))
    figures = report.get("figures", {})
    for key in ("power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
                "macro_power_mw", "leakage_power_mw", "workload_ns"):
        if key not in figures:
            fail("report.json has no figure " + key)
    power = read_power(os.path.join(signoff_dir, "power", "instances.tsv"))
    activity = read_activity(os.path.join(signoff_dir, "activity", "activity.tcl"))
    clock_hz = activity.get("clk", (0, 0))[0] / 2.0
    if clock_hz <= 0:
        fail("no activity on clk")

    db = odb.dbDatabase.create()
    odb.read_db(db, odb_path)
    block = db.getChip().getBlock()
    roles, wire = trace_clocks(block, sram_master)

    masters = {}
    for inst in block.getInsts():
        masters[plain(inst.getName())] = inst.getMaster().getName()
    missing = [n for n in masters if n not in power]
    extra = [n for n in power if n not in masters]
    if missing or extra:
        fail("%d instances of the database have no power row and %d rows no instance (first: %s)"
             % (len(missing), len(extra), (missing + extra)[0]))

    mw = lambda watts: watts * 1e3
    total = sum(v[3] for _, v in power.values())
    print("# power_measure: %s" % odb_path)
    print("# sign-off run: %s (verdict of that run: %s)" % (signoff_dir, report.get("verdict", "?")))
    print("# workload %.1f ns, clk %.2f MHz from the workload's activity" % (figures["workload_ns"], clock_hz / 1e6))
    print()
    print("## Power by group (sign-off figures)")
    print("%-16s %9s" % ("group", "mW"))
    for key in ("clock", "sequential", "combinational", "macro", "leakage"):
        print("%-16s %9.3f" % (key, figures[key + "_power_mw"]))
    print("%-16s %9.3f" % ("total", figures["power_mw"]))
    print("%-16s %9.3f  (sum of power/instances.tsv)" % ("instances", mw(total)))
    print()

    # Role of each instance
    def role_of(name, master):
        if name in roles:
            return roles[name][0]
        if FILL_RE.match(master):
            return "fill and decap"
        if master == sram_master:
            return "SRAM"
        return "logic"

    by_unit = collections.defaultdict(lambda: collections.defaultdict(float))
    count_unit = collections.defaultdict(lambda: collections.defaultdict(int))
    for name, (master, values) in power.items():
        role = role_of(name, master)
        unit = "clock tree" if role.startswith("clock") else unit_of(name)
        kind = {"register gated": "registers", "register ungated": "registers",
                "SRAM": "SRAMs"}.get(role, "other cells")
        if unit == "clock tree":
            kind = "clock cells"
        by_unit[unit][kind] += values[3]
        count_unit[unit][kind] += 1

    print("## Power by unit (instance power summed by hierarchy; clock buffers and gates under clock tree)")
    print("%-28s %8s %9s %8s %9s %8s %9s %9s" % ("unit", "regs", "regs mW", "SRAMs", "SRAMs mW",
                                                 "other", "other mW", "total mW"))
    order = [u for u, _ in UNITS] + ["top level", "clock tree"]
    for unit in order:
        cells = by_unit[unit]
        if not cells:
            continue
        other = "clock cells" if unit == "clock tree" else "other cells"
        print("%-28s %8d %9.3f %8d %9.3f %8d %9.3f %9.3f" % (
            unit, count_unit[unit]["registers"], mw(cells["registers"]), count_unit[unit]["SRAMs"],
            mw(cells["SRAMs"]), count_unit[unit][other], mw(cells[other]), mw(sum(cells.values()))))
    print()

    print("## Clock network by part")
    print("%-30s %6s %9s %9s %9s %11s" % ("part and cell", "count", "mW", "internal", "switching", "wire um"))
    parts = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    for name, (role, gate, port) in roles.items():
        if not role.startswith("clock"):
            continue
        master = power[name][0]
        part = "%s %s %s" % (port, role.replace("clock ", ""), master.replace("sg13g2_", ""))
        parts[part][0] += 1
        parts[part][1] += power[name][1][3]
        parts[part][2] += power[name][1][0]
        parts[part][3] += power[name][1][1]
    for part in sorted(parts):
        count, watts, internal, switching = parts[part]
        print("%-30s %6d %9.3f %9.3f %9.3f" % (part, count, mw(watts), mw(internal), mw(switching)))
    for (port, part), length in sorted(wire.items()):
        print("%-30s %6s %9s %9s %9s %11.0f" % ("%s %s wire" % (port, part), "", "", "", "", length))
    padded = [n for n, r in roles.items() if re.match(r"^clk_pad\d", n)]
    print("%-30s %6d %9.3f" % ("of them balancing pads", len(padded), mw(sum(power[n][1][3] for n in padded))))
    print()

    print("## Registers by clock")
    print("%-34s %6s %9s %8s %8s" % ("clock and gate", "regs", "regs mW", "enable", "gate mW"))
    gates = collections.defaultdict(lambda: [0, 0.0])
    for name, (role, gate, port) in roles.items():
        if role.startswith("register"):
            key = (port, gate or "")
            gates[key][0] += 1
            gates[key][1] += power[name][1][3]
    for (port, gate), (count, watts) in sorted(gates.items(), key=lambda kv: -kv[1][1]):
        if gate:
            duty = activity.get(pin_key(gate, "GATE"))
            if duty is None:
                fail("no activity for the enable of " + gate)
            enable = "%.4f" % duty[1]
            gate_mw = "%.4f" % mw(power[gate][1][3])
        else:
            enable, gate_mw = "free", ""
        label = "%s %s" % (port, gate if gate else "(no gate)")
        print("%-34s %6d %9.3f %8s %8s" % (label, count, mw(watts), enable, gate_mw))
    spare = [n for n, r in roles.items() if r[0].startswith("register") and n.startswith("spare_")]
    print("%-34s %6d %9.3f" % ("of them spare flip-flops", len(spare), mw(sum(power[n][1][3] for n in spare))))
    print()

    print("## SRAM controls over the workload (duty = share of time high)")
    print("%-40s %7s %7s %7s %9s" % ("SRAM", "MEN", "REN", "WEN", "mW"))
    for name in sorted(n for n, m in masters.items() if m == sram_master):
        duties = []
        for pin in ("A_MEN", "A_REN", "A_WEN"):
            value = activity.get(pin_key(name, pin))
            if value is None:
                fail("no activity for %s/%s" % (name, pin))
            duties.append(value[1])
        print("%-40s %7.4f %7.4f %7.4f %9.3f" % (name, duties[0], duties[1], duties[2], mw(power[name][1][3])))
    print("power_measure: done")


if __name__ == "__main__":
    main()
