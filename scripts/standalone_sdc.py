#!/usr/bin/env python3
"""Standalone constraints from the constraints that OpenSTA read back with the sign-off helper's reference pins."""

import argparse
import re
import sys

REFERENCE = re.compile(r" -reference_pin \[get_pins \{([^}]+)\}\]")
PORT = re.compile(r"\[get_ports \{([^}]+)\}\]")
DELAY = re.compile(r"^(set_(input|output)_delay) (-?[0-9.]+)( .*)$")


class ConversionError(Exception):
    pass


def statements(text):
    """The statements of an SDC, with continued lines joined."""
    joined = re.sub(r"\\\n\s*", " ", text)
    return [line.rstrip() for line in joined.split("\n")]


def read_arrivals(path):
    arrivals = {}
    with open(path) as handle:
        for line in handle:
            if not line.strip():
                continue
            pin, early, late = line.rstrip("\n").split("\t")
            arrivals[pin] = {"min": float(early), "max": float(late)}
    return arrivals


def argument(statement, option):
    """The bracketed argument that follows an option, or None."""
    start = statement.find(f" {option} [")
    if start < 0:
        return None
    index = start + len(option) + 2
    depth = 0
    for end in range(index, len(statement)):
        depth += {"[": 1, "]": -1}.get(statement[end], 0)
        if depth == 0:
            return statement[index:end + 1]
    raise ConversionError(f"unbalanced brackets after {option}: {statement}")


def convert_delay(statement, arrivals, output_latency):
    """A port delay counted from the clock port: the reference register's clock arrival is added to an input
    delay and taken from an output delay, at the same min or max as the delay."""
    match = DELAY.match(statement)
    reference = REFERENCE.search(statement)
    if not match or not reference:
        return [statement]
    command, direction, value, rest = match.groups()
    pin = reference.group(1)
    if pin not in arrivals:
        raise ConversionError(f"no clock arrival for the reference pin {pin}")
    rest = REFERENCE.sub("", rest)
    side = re.search(r" -(min|max)(?= )", rest + " ")
    if side:
        variants = [(side.group(1), rest)]
    else:
        variants = [(side, f" -{side}{rest}") for side in ("min", "max")]
    converted = []
    for side, text in variants:
        latency = arrivals[pin][side]
        delay = float(value) + latency if direction == "input" else float(value) - latency
        converted.append(f"{command} {delay:.4f}{text}")
        if direction == "output" and side == "max":
            for port in PORT.findall(rest):
                output_latency[port] = latency
    return converted


def convert_path_delay(statement, output_latency):
    """A max delay to an output port counts the port's output delay but not the reference register's arrival, so
    it shrinks by that arrival when the output delay no longer holds it."""
    if statement.startswith("set_min_delay"):
        target = argument(statement, "-to")
        if target and any(port in output_latency for port in PORT.findall(target)):
            raise ConversionError(f"a min delay to a converted output port is not handled: {statement}")
        return statement
    if not statement.startswith("set_max_delay"):
        return statement
    target = argument(statement, "-to")
    if target is None:
        return statement
    latencies = {output_latency[port] for port in PORT.findall(target) if port in output_latency}
    if not latencies:
        return statement
    if len(latencies) > 1:
        raise ConversionError(f"ports of one max delay have different reference arrivals: {statement}")
    head, value = statement.rsplit(" ", 1)
    return f"{head} {float(value) - latencies.pop():.4f}"


def convert(text, arrivals):
    converted = []
    output_latency = {}
    for statement in statements(text):
        converted.extend(convert_delay(statement, arrivals, output_latency))
    converted = [convert_path_delay(statement, output_latency) for statement in converted]
    left = [statement for statement in converted if "-reference_pin" in statement]
    if left:
        raise ConversionError(f"reference pin left in: {left[0]}")
    body = [statement for statement in converted if statement and not statement.startswith("#")]
    return body


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("constraints", help="constraints as written back by write_sdc")
    parser.add_argument("arrivals", help="clock arrival at each reference pin, tab separated: pin, early, late")
    parser.add_argument("--title", required=True, help="first comment line of the result")
    parser.add_argument("--out", required=True)
    parser.add_argument("--model", help="also write a copy without driving cells, for write_timing_model")
    arguments = parser.parse_args()

    with open(arguments.constraints) as handle:
        text = handle.read()
    try:
        body = convert(text, read_arrivals(arguments.arrivals))
    except ConversionError as error:
        print(f"standalone_sdc: {error}")
        return 1

    header = [f"# {arguments.title}",
              "# Written by scripts/standalone_sdc.py from the project's constraints as OpenSTA read them back. Port",
              "# delays count from the clock port and hold the clock arrival, at this corner, of the register that",
              "# sign-off took as the reference of its budgets.", ""]
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(header + body) + "\n")
    if arguments.model:
        model = [statement for statement in body if not statement.startswith("set_driving_cell")]
        with open(arguments.model, "w") as handle:
            handle.write("\n".join(header + model) + "\n")
    delays = sum(1 for statement in body if DELAY.match(statement))
    print(f"standalone_sdc: {delays} port delays, {len(body)} statements, {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
