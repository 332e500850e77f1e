#!/usr/bin/env python3
"""Damaged copies of the hand-off views, which their read-backs must reject. The other views are linked."""
import os
import re
import sys

source, target = sys.argv[1:3]
os.makedirs(target, exist_ok=True)


def read(name):
    with open(os.path.join(source, name)) as view:
        return view.read()


def write(name, text, old):
    if text == old:
        sys.exit(f"handoff_damage: {name} was not changed")
    with open(os.path.join(target, name), "w") as view:
        view.write(text)
    print(f"damaged {name}")


# LEF: pass_out_data[5] one pitch higher than pass_in_data[5] and than the GDS, and no TopMetal1 obstruction
lef = read("oliveira_dsp.lef")
pin = re.search(r"  PIN pass_out_data\[5\]\n.*?  END pass_out_data\[5\]\n", lef, re.S)
moved = re.sub(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;",
               lambda rect: f"RECT {rect[1]} {float(rect[2]) + 0.84:.3f} {rect[3]} {float(rect[4]) + 0.84:.3f} ;",
               pin[0])
damaged = re.sub(r"\n    LAYER TopMetal1 ;\n(     RECT [^\n]*\n)+", "\n", lef.replace(pin[0], moved))
write("oliveira_dsp.lef", damaged, lef)

# Liberty: the setup arc of pass_in_data[5] removed
liberty = read("oliveira_dsp_slow.lib")
start = liberty.index('pin("pass_in_data[5]")')
arc = re.compile(r"\n\s*timing\(\) \{\n\s*related_pin : \"core_clk\";\n\s*timing_type : setup_rising;.*?\n      \}", re.S)
match = arc.search(liberty, start)
write("oliveira_dsp_slow.lib", liberty[:match.start()] + liberty[match.end():], liberty)

# SDC: a budget on a port that does not exist
sdc = read("oliveira_dsp_func.sdc")
write("oliveira_dsp_func.sdc", sdc + "set_input_delay 1.0 -clock [get_clocks {core_clk}] [get_ports {pass_in_spare}]\n", sdc)

# SPEF: the parasitics of the net that pass_out_data[5] drives left out
spef = read("oliveira_dsp_slow.spef")
names = dict(re.findall(r"^(\*\d+) (\S+)$", spef, re.M))
port = next(key for key, name in names.items() if name == "pass_out_data\\[5\\]" or name == "pass_out_data[5]")
net = re.search(rf"\*D_NET {re.escape(port)} .*?\*END\n", spef, re.S)
write("oliveira_dsp_slow.spef", spef.replace(net[0], ""), spef)

# Netlist with supplies: one filler cell left out
netlist = read("oliveira_dsp_lvs.v")
filler = re.search(r"^ sg13g2_fill_\d+ \S+ \(.*?\);\n", netlist, re.M | re.S)
write("oliveira_dsp_lvs.v", netlist.replace(filler[0], "", 1), netlist)

for name in os.listdir(source):
    if not os.path.exists(os.path.join(target, name)):
        os.symlink(os.path.abspath(os.path.join(source, name)), os.path.join(target, name))
