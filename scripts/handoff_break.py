#!/usr/bin/env python3
# ==============================================================================
# handoff_break.py -- broken copies of hand-off views
# ==============================================================================
import re
import sys


def cut_group(text, marker):
    """Removes the timing() group that holds the first marker."""
    at = text.index(marker)
    start = text.rindex("timing()", 0, at)
    depth = 0
    for index in range(text.index("{", start), len(text)):
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        if depth == 0:
            return text[:start] + text[index + 1:]
    raise ValueError("unbalanced group")


def main():
    kind, source, target = sys.argv[1:4]
    if kind == "gds":
        import klayout.db as db
        layout = db.Layout()
        layout.read(source)
        top = layout.top_cell()
        top.name = top.name + "_broken"
        layout.write(target)
        print(f"break: {target} has its top cell renamed {top.name}")
        return
    with open(source) as handle:
        text = handle.read()
    if kind == "lef":
        text, count = re.subn(r"\n  PIN (\w+)\n(?:.*\n)*?  END \1\n", "\n", text, count=1)
        note = "one pin removed"
    elif kind == "liberty":
        text = cut_group(text, "timing_type : setup_rising;")
        count, note = 1, "the first setup arc removed"
    elif kind == "arcs":
        # One input of each group that the comparison covers.
        moved = []
        for group in (r"(?:s_feat|m_res)_\w+", r"apb_\w+", r"scan_in", r"rst_n|preset_n"):
            for pin in re.finditer(rf'pin\("((?:{group})(?:\[\d+\])?)"\)', text):
                end = text.find("pin(", pin.end())
                at = text.find("timing_type : setup_rising;", pin.end(), end if end >= 0 else len(text))
                if at >= 0:
                    break
            else:
                continue
            match = re.compile(r'values\("(-?[\d.]+)').search(text, at)
            text = text[:match.start(1)] + f"{float(match.group(1)) + 100:.2f}" + text[match.end(1):]
            moved.append(pin.group(1))
        count, note = len(moved), f"the first setup arc of {', '.join(moved)} 100 ps later"
    elif kind == "netlist":
        text, count = re.subn(r"\nendmodule", "\n TAPCELL_ASAP7_75t_L TAP_broken ();\nendmodule", text, count=1)
        note = "a tap cell added"
    elif kind == "spef":
        text, count = re.subn(r"\*D_NET .*?\*END\n", "", text, count=1, flags=re.S)
        note = "the first net's parasitics removed"
    elif kind == "sdc":
        text, count = re.subn(r"(?m)^set_output_delay .*\n", "", text)
        note = f"{count} output delays removed"
    else:
        sys.exit(f"break: unknown kind {kind}")
    if not count:
        sys.exit(f"break: nothing to break in {source}")
    with open(target, "w") as handle:
        handle.write(text)
    print(f"break: {target}: {note}")


if __name__ == "__main__":
    main()
