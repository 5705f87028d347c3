# Sequential cell models from Liberty

import re
import sys


def groups(text, kind):
    """Yield (name, body) of every top-level group of one kind in a Liberty text."""
    for match in re.finditer(r"\b%s\s*\(([^)]*)\)\s*\{" % kind, text):
        depth = 1
        position = match.end()
        while depth:
            character = text[position]
            depth += {"{": 1, "}": -1}.get(character, 0)
            position += 1
        yield match.group(1).strip(), text[match.end():position - 1]


def attribute(body, name):
    match = re.search(r"\b%s\s*:\s*\"?([^\";]*)\"?\s*;" % name, body)
    return match.group(1).strip() if match else None


def expression(liberty):
    """Liberty boolean expression to Verilog."""
    return liberty.replace("!", "~").replace("*", "&").replace("+", "|")


def model(name, body):
    pins = {}
    for pin, pin_body in groups(body, "pin"):
        pins[pin] = (attribute(pin_body, "direction"), pin_body)
    inputs = [pin for pin, (direction, _) in pins.items() if direction == "input"]
    outputs = [pin for pin, (direction, _) in pins.items() if direction == "output"]
    lines = [f"module {name} ({', '.join(outputs + inputs)});"]
    lines += [f"  input {pin};" for pin in inputs]
    lines += [f"  output {pin};" for pin in outputs]

    # integrated clock gate: latch open while the clock is low
    if attribute(body, "clock_gating_integrated_cell") == "latch_posedge_precontrol":
        enables = [pin for pin in inputs if pin != "CLK"]
        lines.append("  reg IQ;")
        lines.append(f"  always @(CLK or {' or '.join(enables)}) if (!CLK) IQ <= {' | '.join(enables)};")
        for pin in outputs:
            lines.append(f"  assign {pin} = {expression(attribute(pins[pin][1], 'state_function'))};")
        return lines + ["endmodule"]

    # flip-flop: clear wins over preset unless the Liberty says otherwise
    for variables, group in groups(body, "ff"):
        state, inverse = [variable.strip() for variable in variables.split(",")]
        clear = attribute(group, "clear")
        preset = attribute(group, "preset")
        lines.append(f"  reg {state};")
        lines.append(f"  wire {inverse} = ~{state};")
        lines.append(f"  wire clocked = {expression(attribute(group, 'clocked_on'))};")
        events = ["posedge clocked"]
        if clear:
            lines.append(f"  wire cleared = {expression(clear)};")
            events.append("posedge cleared")
        if preset:
            lines.append(f"  wire preset = {expression(preset)};")
            events.append("posedge preset")
        lines.append(f"  always @({' or '.join(events)})")
        if clear and preset:
            both = {"L": "1'b0", "H": "1'b1"}.get(attribute(group, "clear_preset_var1"), "1'bx")
            lines.append(f"    if (cleared && preset) {state} <= {both};")
            lines.append(f"    else if (cleared) {state} <= 1'b0;")
            lines.append(f"    else if (preset) {state} <= 1'b1;")
            lines.append(f"    else {state} <= {expression(attribute(group, 'next_state'))};")
        elif clear or preset:
            level = "cleared" if clear else "preset"
            lines.append(f"    if ({level}) {state} <= 1'b{0 if clear else 1};")
            lines.append(f"    else {state} <= {expression(attribute(group, 'next_state'))};")
        else:
            lines.append(f"    {state} <= {expression(attribute(group, 'next_state'))};")

    # latch
    for variables, group in groups(body, "latch"):
        state, inverse = [variable.strip() for variable in variables.split(",")]
        enable = expression(attribute(group, "enable"))
        data = expression(attribute(group, "data_in"))
        lines.append(f"  reg {state};")
        lines.append(f"  wire {inverse} = ~{state};")
        lines.append(f"  always @* if ({enable}) {state} <= {data};")

    for pin in outputs:
        lines.append(f"  assign {pin} = {expression(attribute(pins[pin][1], 'function'))};")
    return lines + ["endmodule"]


liberty, output, wanted = sys.argv[1], sys.argv[2], set(sys.argv[3:])
text = open(liberty).read()
lines = []
for name, body in groups(text, "cell"):
    if name in wanted:
        lines += model(name, body)
        wanted.discard(name)
open(output, "w").write("\n".join(lines) + "\n")
if wanted:
    sys.exit("no Liberty cell for " + ", ".join(sorted(wanted)))
