import argparse
import re
import sys
from pathlib import Path

# write_timing_model fills every clock-to-output table from the late arrival at the port
# (OpenSTA fixes the model's analysis to max), so a top that times hold through it sees
# each output too late. The min library is the max library with each clock-to-output
# table moved by the early minus the late arrival that the same session found at the
# port, rise and fall apart, without derates. The load slope and the transition tables
# stay those of the late path. The setup, hold and clock-tree-path arcs are copied as
# they are, because write_timing_model already takes hold from the min analysis and the
# clock tree from both.
LATE_TOLERANCE_PS = 0.1


class Failure(Exception):
    pass


def groups(text, pattern):
    for found in re.finditer(pattern, text):
        depth = 0
        for brace in re.compile(r"[{}]").finditer(text, found.end() - 1):
            depth += 1 if brace.group() == "{" else -1
            if depth == 0:
                yield found, brace.end()
                break
        else:
            raise Failure(f"unbalanced group at character {found.start()}")


def read_arrivals(path):
    arrivals = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if len(words) != 5:
            raise Failure(f"{path}:{number}: cannot read '{line}'")
        late_rise, late_fall, early_rise, early_fall = (None if word == "none" else float(word) for word in words[1:])
        arrivals[words[0]] = {"late": {"rise": late_rise, "fall": late_fall},
                              "early": {"rise": early_rise, "fall": early_fall}}
    if not arrivals:
        raise Failure(f"{path} holds no port")
    return arrivals


def numbers(text):
    return [float(value) for value in re.split(r"[\s,\"]+", text) if value]


def table_at(index, values, load):
    if len(values) == 1:
        return values[0]
    if len(index) != len(values):
        raise Failure(f"a table of {len(values)} values over {len(index)} loads")
    low = 0
    while low < len(index) - 2 and load > index[low + 1]:
        low += 1
    slope = (values[low + 1] - values[low]) / (index[low + 1] - index[low])
    return values[low] + slope * (load - index[low])


def shift_table(table, shift):
    values = re.search(r'values\(([^)]*)\)', table)
    if values is None:
        raise Failure("a delay table without values")
    moved = ", ".join('"' + ",".join(f"{value + shift:.5f}" for value in numbers(row)) + '"'
                      for row in re.findall(r'"([^"]*)"', values.group(1)))
    return table[:values.start(1)] + moved + table[values.end(1):]


def attribute(text, pattern, what):
    found = re.search(pattern, text)
    if found is None:
        raise Failure(f"no {what}")
    return found.group(1)


def early_pin(name, body, arrivals):
    load = float(attribute(body, r"capacitance : ([-\d.eE+]+);", f"capacitance on {name}"))
    clocks = set()
    for timing, end in list(groups(body, r"timing\(\)\s*\{"))[::-1]:
        arc = body[timing.start():end]
        kind = re.search(r"timing_type : (\w+);", arc)
        if kind is None or kind.group(1) != "rising_edge":
            raise Failure(f"{name} has a {kind.group(1) if kind else 'combinational'} arc, which the early"
                          " library cannot move")
        clocks.add(attribute(arc, r'related_pin : "([^"]+)";', f"related pin on an arc of {name}"))
        if name not in arrivals:
            raise Failure(f"no arrival at {name}")
        for edge in ("rise", "fall"):
            late, early = arrivals[name]["late"][edge], arrivals[name]["early"][edge]
            table = re.search(r"cell_" + edge + r"\([^)]*\)\s*\{[^}]*\}", arc)
            if table is None or late is None or early is None:
                raise Failure(f"{name} has no {edge} delay and arrival pair")
            index = re.search(r'index_1\("([^"]*)"\)', table.group())
            values = attribute(table.group(), r'values\("([^"]*)"\)', f"{edge} delays on {name}")
            written = table_at(numbers(index.group(1)) if index else [], numbers(values), load)
            if abs(written - late) > LATE_TOLERANCE_PS:
                raise Failure(f"{name} {edge}: the table gives {written:.2f} ps at the port's own load and the"
                              f" session's late arrival is {late:.2f} ps")
            arc = arc[:table.start()] + shift_table(table.group(), early - late) + arc[table.end():]
        body = body[:timing.start()] + arc + body[end:]
    if len(clocks) > 1:
        raise Failure(f"{name} is launched by {', '.join(sorted(clocks))}, and the arrivals do not separate them")
    return body


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("liberty", help="the max library that write_timing_model wrote")
    parser.add_argument("arrivals", help="late and early rise and fall arrival at every output, ps")
    parser.add_argument("out")
    arguments = parser.parse_args()
    source, out = Path(arguments.liberty), Path(arguments.out)
    try:
        text = source.read_text()
        arrivals = read_arrivals(arguments.arrivals)
        header = re.match(r"library \(([^)]+)\) \{", text)
        if header is None:
            raise Failure(f"{source} does not begin with a library group")
        comment = f'comment : "Early delays for read_liberty -min beside {source.name}, written by flow/views_min.py";'
        text = re.sub(r'\n\s*comment\s*: "[^"]*";', "", text[header.end():], count=1)
        text = f"library ({out.stem}) {{\n  {comment}" + text
        moved = 0
        for pin, end in list(groups(text, r'\bpin\("([^"]+)"\)\s*\{'))[::-1]:
            body = text[pin.start():end]
            if "direction : output;" in body and "timing()" in body:
                text = text[:pin.start()] + early_pin(pin.group(1), body, arrivals) + text[end:]
                moved += 1
        if not moved:
            raise Failure(f"{source} has no clock-to-output arc")
        out.write_text(text)
    except (OSError, ValueError, Failure) as failure:
        print(f"views_min: {failure}")
        sys.exit(1)
    print(f"views_min: {out.name}, {moved} outputs moved to their early arrival")


if __name__ == "__main__":
    main()
