#!/usr/bin/env python3
# Unit equivalence monitor writer

import argparse
import os
import re
import sys

PREFIX = "r10_"
IDENTIFIER = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*")


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def closing_paren(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return index
    raise ValueError("unbalanced parentheses")


def split_top_level(text):
    parts = []
    depth = 0
    current = ""
    for character in text:
        if character in "([{":
            depth += 1
        elif character in ")]}":
            depth -= 1
        if character == "," and depth == 0:
            parts.append(current)
            current = ""
        else:
            current += character
    if current.strip():
        parts.append(current)
    return [part.strip() for part in parts if part.strip()]


def read_header(path):
    """Name, parameters and ports of the one ANSI-style module in a file."""
    text = strip_comments(open(path).read())
    match = re.search(r"\bmodule\s+(\w+)", text)
    if not match:
        raise ValueError(f"{path}: no module")
    name = match.group(1)
    position = match.end()

    # skip package imports ahead of the lists
    while True:
        imported = re.match(r"\s*import\s+[^;]+;", text[position:])
        if not imported:
            break
        position += imported.end()

    parameters = []
    hash_match = re.match(r"\s*#\s*\(", text[position:])
    if hash_match:
        open_index = position + hash_match.end() - 1
        close_index = closing_paren(text, open_index)
        for item in split_top_level(text[open_index + 1:close_index]):
            words = item.split("=")[0].split()
            parameters.append(words[-1])
        position = close_index + 1

    open_index = text.index("(", position)
    close_index = closing_paren(text, open_index)
    ports = []
    for item in split_top_level(text[open_index + 1:close_index]):
        words = item.split()
        if words[0] not in ("input", "output", "inout"):
            raise ValueError(f"{path}: port '{item}' has no direction")
        ports.append((words[0], IDENTIFIER.findall(item)[-1]))
    return name, parameters, ports


def find_instances(top_path, module):
    """Instance names and parameter overrides of a module in the top level."""
    text = strip_comments(open(top_path).read())
    instances = []
    for match in re.finditer(r"\b" + module + r"\b", text):
        position = match.end()
        overrides = []
        hash_match = re.match(r"\s*#\s*\(", text[position:])
        if hash_match:
            open_index = position + hash_match.end() - 1
            close_index = closing_paren(text, open_index)
            for item in split_top_level(text[open_index + 1:close_index]):
                named = re.match(r"\.(\w+)\s*\((.*)\)$", item, flags=re.S)
                if not named:
                    raise ValueError(f"{top_path}: parameter override '{item}' is not by name")
                overrides.append((named.group(1), " ".join(named.group(2).split())))
            position = close_index + 1
        instance = re.match(r"\s*(\w+)\s*\(", text[position:])
        if instance:
            instances.append((instance.group(1), overrides))
    return instances


def rename(text, modules):
    for module in modules:
        text = re.sub(r"\b" + module + r"\b", PREFIX + module, text)
    return text


def write_monitor(units, reset_syncs, path):
    lines = []
    add = lines.append
    add("// Release 1.0 shadows of the changed units, written by tests/unit_equiv_gen.py")
    add("")
    add("`timescale 1ns/1ps")
    add("")
    add("module unit_equiv_tb")
    add("  import bc_pkg::*;")
    add(";")
    add("")
    add("  localparam int REPORT_LIMIT = 10;")
    add(f"  localparam int UNITS = {len(units)};")
    add("  localparam int WIDTH = 4096;")
    add("")
    add("  // the locked bench with the design")
    add("  bc_tb bench ();")
    add("")
    add("  int unit_mismatches [UNITS];")
    add("  int total_mismatches = 0;")
    add("")
    add("  // give every unit a falling reset edge at the start")
    add("  // With zeros at the start the reset synchronizers begin asserted, so the")
    add("  // bench's first reset makes no edge. A gated register with an asynchronous")
    add("  // reset would then keep its start value until its gate opens, where the")
    add("  // release's register takes its reset value at the first clock edge.")
    add("  initial begin")
    for instance in reset_syncs:
        add(f"    force bench.dut.{instance}.rst_out_n = 1'b1;")
    add("    #0.5;")
    for instance in reset_syncs:
        add(f"    release bench.dut.{instance}.rst_out_n;")
    add("  end")
    add("")
    add("  // report one port that differs")
    add("  task automatic mismatch(input int unit, input string unit_name, input string port,")
    add("                         input string clock, input int cycle, input string released, input string present);")
    add("    unit_mismatches[unit]++;")
    add("    total_mismatches++;")
    add("    if (unit_mismatches[unit] <= REPORT_LIMIT) begin")
    add("      $display(\"unit_equiv: MISMATCH %s port %s at %s cycle %0d (%0.1f ns): release 1.0 gives 'h%s, the unit gives 'h%s\",")
    add("               unit_name, port, clock, cycle, $realtime, released, present);")
    add("    end")
    add("  endtask")
    add("")

    for unit_index, unit in enumerate(units):
        live = f"bench.dut.{unit['instance']}"
        shadow = f"shadow_{unit['instance'][2:] if unit['instance'].startswith('u_') else unit['instance']}"
        unit["shadow"] = shadow
        add(f"  // {unit['module']} at {live}")
        overrides = ""
        if unit["overrides"]:
            overrides = "#(" + ", ".join(f".{name}({value})" for name, value in unit["overrides"]) + ") "
        add(f"  {PREFIX}{unit['module']} {overrides}{shadow} (")
        connections = []
        for direction, port in unit["ports"]:
            if direction == "input":
                connections.append(f"    .{port}({live}.{port})")
            else:
                connections.append(f"    .{port}()")
        add(",\n".join(connections))
        add("  );")
        add("")

        # check the parameters against the live instance
        if unit["parameters"]:
            add(f"  // hold {shadow} to the parameters of {live}")
            add("  initial begin")
            for parameter in unit["parameters"]:
                add(f"    if ({shadow}.{parameter} != {live}.{parameter}) begin")
                add(f"      $display(\"unit_equiv: FAIL {unit['module']} parameter {parameter} is %0d in release 1.0 "
                    f"and %0d in the unit\", {shadow}.{parameter}, {live}.{parameter});")
                add("      $fatal(1);")
                add("    end")
            add("  end")
            add("")

        outputs = [port for direction, port in unit["ports"] if direction != "input"]
        concatenation = "{" + ", ".join(f"{live}.{port}" for port in outputs) + "}"
        for clock in unit["clocks"]:
            key = f"{shadow}_{clock}"
            add(f"  // compare {unit['module']} before each {clock} rising edge")
            add(f"  int {key}_cycles = 0;")
            add(f"  int {key}_changes = 0;")
            add(f"  logic [WIDTH-1:0] {key}_previous = '0;")
            add(f"  logic [WIDTH-1:0] {key}_present;")
            add(f"  always @(negedge {live}.{clock}) begin")
            add(f"    {key}_present = WIDTH'({concatenation});")
            add(f"    if ({key}_cycles > 0 && {key}_present != {key}_previous) begin")
            add(f"      {key}_changes++;")
            add("    end")
            add(f"    {key}_previous = {key}_present;")
            for port in outputs:
                add(f"    if ({{{shadow}.{port}}} !== {{{live}.{port}}}) begin")
                add(f"      mismatch({unit_index}, \"{unit['module']}\", \"{port}\", \"{clock}\", {key}_cycles, "
                    f"$sformatf(\"%0h\", {{{shadow}.{port}}}), $sformatf(\"%0h\", {{{live}.{port}}}));")
                add("    end")
            add(f"    {key}_cycles++;")
            add("  end")
            add("")
        add("  initial begin")
        add(f"    if ($bits({concatenation}) > WIDTH) begin")
        add(f"      $display(\"unit_equiv: FAIL the outputs of {unit['module']} exceed %0d bits\", WIDTH);")
        add("      $fatal(1);")
        add("    end")
        add("  end")
        add("")

    # summary at the end of the run
    add("  // summarize when the bench finishes")
    add("  final begin")
    for unit_index, unit in enumerate(units):
        outputs = sum(1 for direction, _ in unit["ports"] if direction != "input")
        for clock in unit["clocks"]:
            key = f"{unit['shadow']}_{clock}"
            add(f"    $display(\"unit_equiv: {unit['module']} {clock}: %0d cycles compared on {outputs} outputs, "
                f"%0d with an output change, %0d mismatches\", {key}_cycles, {key}_changes, "
                f"unit_mismatches[{unit_index}]);")
    add("    if (total_mismatches == 0) begin")
    add(f"      $display(\"unit_equiv: PASS {len(units)} units equal to release 1.0\");")
    add("    end else begin")
    add("      $display(\"unit_equiv: FAIL %0d port mismatches\", total_mismatches);")
    add("    end")
    add("  end")
    add("")
    add("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the release 1.0 shadows and their monitor.")
    parser.add_argument("--release", required=True, help="folder of the release 1.0 unit files")
    parser.add_argument("--top", required=True, help="the present top-level RTL file")
    parser.add_argument("--output", required=True, help="folder for the renamed units and the monitor")
    arguments = parser.parse_args(argv)

    sources = sorted(name for name in os.listdir(arguments.release) if name.endswith(".sv"))
    headers = [read_header(os.path.join(arguments.release, name)) for name in sources]
    modules = [name for name, _, _ in headers]
    os.makedirs(arguments.output, exist_ok=True)

    # rename the release modules and every use of them among themselves
    for source in sources:
        text = open(os.path.join(arguments.release, source)).read()
        with open(os.path.join(arguments.output, PREFIX + source), "w") as handle:
            handle.write(rename(text, modules))

    # find each unit in the top level
    units = []
    for name, parameters, ports in headers:
        instances = find_instances(arguments.top, name)
        if len(instances) != 1:
            print(f"unit_equiv: {name} has {len(instances)} instances in the top level, not 1")
            return 1
        instance, overrides = instances[0]
        clocks = [port for direction, port in ports
                  if direction == "input" and (port == "clk" or port.endswith("_clk"))]
        if not clocks:
            print(f"unit_equiv: {name} has no clock input")
            return 1
        units.append({"module": name, "instance": instance, "overrides": overrides,
                      "parameters": parameters, "ports": ports, "clocks": clocks})
        outputs = sum(1 for direction, _ in ports if direction != "input")
        print(f"unit_equiv: {name} at {instance}: {len(ports) - outputs} inputs, {outputs} outputs, "
              f"compared on {' and '.join(clocks)}")

    # release every reset synchronizer at the start
    reset_syncs = [instance for instance, _ in find_instances(arguments.top, "bc_reset_sync")]
    if not reset_syncs:
        print("unit_equiv: the top level has no bc_reset_sync")
        return 1

    write_monitor(units, reset_syncs, os.path.join(arguments.output, "unit_equiv_tb.sv"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
