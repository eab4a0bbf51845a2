#!/usr/bin/env python3
"""The glitch repair's size files on a small netlist: the sizes of one round go into the netlist,
and a size file that names a cell by the wrong master, or an instance that the netlist lacks, stops
the repair. Usage: glitch_sizes.py WORK_FOLDER"""
import os
import subprocess
import sys

work = sys.argv[1]
os.makedirs(work, exist_ok=True)
netlist = os.path.join(work, "small.v")
with open(netlist, "w") as out:
    out.write("module small (a, y);\n input a;\n output y;\n wire n1;\n"
              " INVx1_ASAP7_75t_L u1 (.A(a),\n    .Y(n1));\n"
              " BUFx2_ASAP7_75t_L \\u_b.q[0]$_DFF_  (.A(n1),\n    .Y(y));\nendmodule\n")


def run(name, rows, *extra):
    sizes = os.path.join(work, f"{name}.tsv")
    with open(sizes, "w") as out:
        out.write("# sizes\n" + "".join(row + "\n" for row in rows))
    command = ["python3", "scripts/crosstalk.py", "sized-netlist", "--netlist", netlist, "--sizes", sizes,
               "--output", os.path.join(work, f"{name}.v")]
    result = subprocess.run(command + list(extra), capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


failed = 0
status, text = run("good", ["u1 INVx1_ASAP7_75t_L INVx3_ASAP7_75t_L -20.0 +15.0 n1",
                            "u_b.q[0]$_DFF_ BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L -5.0 +12.0 y",
                            "buffer n1 BUFx4_ASAP7_75t_L -30.0 +20.0 u1"])
written = open(os.path.join(work, "good.v")).read() if status == 0 else ""
if status != 0 or "INVx3_ASAP7_75t_L u1 " not in written or "BUFx4_ASAP7_75t_L \\u_b.q[0]$_DFF_ " not in written:
    print(f"FAIL the sizes did not go into the netlist (status {status}): {text.strip()}")
    failed = 1
else:
    print(f"sizes put in as given: {text.strip()}")
for name, rows, expected in (
        ("wrong_master", ["u1 INVx1_ASAP7_75t_L INVx2_ASAP7_75t_L -20.0 +1.0 n1",
                          "u1 INVx1_ASAP7_75t_L INVx3_ASAP7_75t_L -20.0 +15.0 n1"], "u1 is a INVx2_ASAP7_75t_L"),
        ("missing_instance", ["u9 INVx1_ASAP7_75t_L INVx3_ASAP7_75t_L -20.0 +15.0 n1"], "no instance u9"),
        ("short_row", ["u1 INVx1_ASAP7_75t_L"], "short_row.tsv:2")):
    status, text = run(name, rows)
    if status == 0 or expected not in text:
        print(f"FAIL {name}: the bad size file did not stop the repair (status {status}): {text.strip()}")
        failed = 1
    else:
        print(f"{name} stopped the repair as it should: {text.strip()}")
sys.exit(failed)
