#!/usr/bin/env python3
import argparse
import json
import pathlib
import re
import subprocess
import sys


def fail(text):
    print(f"FAIL xcheck: {text}")
    sys.exit(1)


def read_ports(design, models, libraries, work):
    """Names, directions and widths of the top's ports, as the RTL's parser elaborates them."""
    command = ["verilator", "--json-only", "--top-module", design["top"], "-Wno-fatal",
               "--Mdir", str(work / "parse"), *design["files"], *models]
    for library in libraries:
        command += ["-v", library]
    result = subprocess.run(command, capture_output=True, text=True)
    (work / "parse.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        errors = [line for line in result.stderr.splitlines() if line.startswith("%Error")]
        fail(f"the RTL does not parse: {errors[0] if errors else result.returncode}")

    tree = json.loads((work / "parse" / f"V{design['top']}.tree.json").read_text())
    nodes = {}

    def collect(node):
        if isinstance(node, dict):
            if "addr" in node:
                nodes[node["addr"]] = node
            for value in node.values():
                collect(value)
        elif isinstance(node, list):
            for value in node:
                collect(value)

    collect(tree)
    module = next((node for node in tree["modulesp"] if node.get("origName", node.get("name")) == design["top"]),
                  None)
    if module is None:
        fail(f"no module {design['top']} in the parsed RTL")

    ports = []
    for statement in module.get("stmtsp", []):
        if statement.get("type") != "VAR" or not statement.get("isPrimaryIO"):
            continue
        dtype = nodes.get(statement["dtypep"], {})
        if dtype.get("type") != "BASICDTYPE":
            fail(f"port {statement['name']} is not a scalar or a packed vector")
        left, right = (int(bound) for bound in dtype.get("range", "0:0").split(":"))
        if right != 0 or left < 0:
            fail(f"port {statement['name']} is not numbered down to 0")
        ports.append((statement["name"], statement["direction"].lower(), left + 1))
    if not ports:
        fail(f"{design['top']} has no ports")
    return ports


def testbench(design, ports, pattern):
    """The testbench text: every input driven, resets first together and then one at a time."""
    clocks = {clock["port"]: clock["period_ns"] for clock in design.get("clocks") or []}
    resets = {reset["port"]: reset["active"]
              for reset in ([design["reset"]] if design.get("reset") else []) + (design.get("more_resets") or [])}
    if not clocks or not resets:
        fail("the design description names no clock or no reset")
    names = {name for name, _, _ in ports}
    for port in list(clocks) + list(resets):
        if port not in names:
            fail(f"{port} of the design description is no port of {design['top']}")
    controls = [name for name, direction, _ in ports if direction == "output" and not re.search(pattern, name)]
    if not controls:
        fail("no control outputs to check")
    slowest = max(clocks.values())

    def asserted(port, on):
        level = resets[port] == "high"
        return f"1'b{int(level == on)}"

    lines = ["`timescale 1ns/1ps", "module xcheck_tb;", ""]
    for name, _, width in ports:
        lines.append(f"  logic [{width - 1}:0] {name};")
    lines += ["", f"  {design['top']} dut ("]
    lines.append(",\n".join(f"    .{name} ({name})" for name, _, _ in ports))
    lines += ["  );", ""]

    for clock, period in clocks.items():
        lines.append(f"  initial {clock} = 1'b0;")
        lines.append(f"  always #({period / 2}) {clock} = ~{clock};")
    for name, direction, _ in ports:
        if direction == "input" and name not in clocks and name not in resets:
            lines.append(f"  initial {name} = '0;")

    lines += ["", "  // Outputs are judged from the first release on, also while one domain is in reset.",
              "  bit judging = 1'b0;", "  int unknown [string];", "  int samples = 0;", "",
              f"  always #({min(clocks.values()) / 4}) if (judging) begin", "    samples++;"]
    for name in controls:
        lines.append(f"    if ($isunknown({name})) unknown[\"{name}\"]++;")
    lines += ["  end", "", "  initial begin"]
    for port in resets:
        lines.append(f"    {port} = {asserted(port, True)};")
    lines.append(f"    #({10 * slowest});")
    for port in resets:
        lines.append(f"    {port} = {asserted(port, False)};")
    lines.append("    judging = 1'b1;")
    lines.append(f"    #({100 * slowest});")
    for port in resets:
        lines.append(f"    {port} = {asserted(port, True)};")
        lines.append(f"    #({10 * slowest});")
        lines.append(f"    {port} = {asserted(port, False)};")
        lines.append(f"    #({50 * slowest});")
    lines += ["    if (samples == 0) $error(\"xcheck took no samples\");",
              "    foreach (unknown[name]) $display(\"FAIL xcheck: %s is X or Z in %0d of %0d samples after reset\","
              " name, unknown[name], samples);",
              "    if (unknown.num() > 0) $error(\"xcheck: %0d control outputs unknown\", unknown.num());",
              f"    else $display(\"PASS xcheck: {len(controls)} control outputs known in %0d samples after reset\","
              " samples);",
              "    $finish;", "  end", "", "endmodule", ""]
    return "\n".join(lines), controls


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="design description (JSON)")
    parser.add_argument("work", help="folder for the testbench")
    parser.add_argument("--model", action="append", default=[], help="model of a macro")
    parser.add_argument("--library", action="append", default=[], help="cell models, read as a library")
    parser.add_argument("--data", default="data", help="outputs whose names match this are data buses")
    arguments = parser.parse_args()

    work = pathlib.Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    try:
        design = json.loads(pathlib.Path(arguments.design).read_text())
    except (OSError, ValueError) as error:
        fail(f"{arguments.design}: {error}")
    for path in design["files"] + arguments.model + arguments.library:
        if not pathlib.Path(path).is_file():
            fail(f"{path} is missing")

    ports = read_ports(design, arguments.model, arguments.library, work)
    text, controls = testbench(design, ports, arguments.data)
    (work / "xcheck_tb.sv").write_text(text)
    print(f"xcheck: {len(ports)} ports of {design['top']}, {len(controls)} control outputs: {' '.join(controls)}")


main()
