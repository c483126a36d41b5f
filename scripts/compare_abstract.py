#!/usr/bin/env python3
import argparse
import sys
from collections import Counter
from decimal import Decimal, InvalidOperation

# Statements that open or close a block carry no semicolon.
BLOCK_KEYWORDS = {"MACRO", "PIN", "PORT", "OBS", "END", "UNITS"}
SUPPLY_USES = {"POWER", "GROUND"}
PIN_ATTRIBUTES = {"DIRECTION": "direction", "USE": "use", "SHAPE": "shape"}
MACRO_ATTRIBUTES = {"CLASS": "class", "FOREIGN": "foreign", "SIZE": "outline size", "SITE": "site",
                    "SYMMETRY": "symmetry"}


class LefError(Exception):
    pass


def decimal(token, where):
    try:
        value = Decimal(token)
    except InvalidOperation:
        raise LefError(f"{where}: {token} is not a number") from None
    if not value.is_finite():
        raise LefError(f"{where}: {token} is not a number")
    return value


def word(token):
    try:
        return Decimal(token)
    except InvalidOperation:
        return token


def show(value):
    if value is None:
        return "none"
    return " ".join(str(item) for item in value)


def show_port(port):
    return ", ".join(f"{layer} {kind} {show(points)}" for layer, kind, points in port)


def show_ports(ports):
    return " | ".join(show_port(port) for port in ports) or "no port"


# STATEMENTS
def statements(path):
    with open(path) as file:
        lines = file.read().splitlines()
    tokens, start = [], 0
    for line_number, line in enumerate(lines, 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if tokens and words[0] in BLOCK_KEYWORDS:
            raise LefError(f"{path} line {start}: no semicolon: {' '.join(tokens)}")
        if not tokens:
            start = line_number
        tokens += words
        block = tokens[0] in BLOCK_KEYWORDS
        if block or tokens[-1] == ";":
            if tokens.count(";") != (0 if block else 1):
                raise LefError(f"{path} line {start}: not understood: {' '.join(tokens)}")
            yield start, [token for token in tokens if token != ";"]
            tokens = []
    if tokens:
        raise LefError(f"{path} line {start}: no semicolon at the end of the file: {' '.join(tokens)}")


# PARSER
def read_abstract(path, macro_name=None):
    macro = None
    origin_given = False
    state = "top"
    pin = port = layer = None
    counts = Counter()
    for line, tokens in statements(path):
        keyword = tokens[0]
        where = f"{path} line {line}"
        text = " ".join(tokens)

        def fail(message="not understood"):
            context = {"top": "outside the MACRO", "units": "in UNITS", "macro": f"in MACRO {macro['name']}",
                       "pin": f"in PIN {pin}", "port": f"in a PORT of PIN {pin}", "obs": "in OBS"}[state]
            raise LefError(f"{where}: {message} {context}: {text}")

        if state == "top":
            if keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR") and len(tokens) == 2:
                continue
            if tokens == ["UNITS"]:
                state = "units"
            elif tokens == ["END", "LIBRARY"]:
                state = "done"
            elif keyword == "MACRO" and len(tokens) == 2:
                if macro is not None:
                    fail("a second MACRO")
                # LEF places the origin at 0 0 when ORIGIN is not given
                macro = {"name": tokens[1], "pins": {}, "origin": (Decimal(0), Decimal(0))}
                state = "macro"
            else:
                fail()

        elif state == "units":
            if tokens == ["END", "UNITS"]:
                state = "top"
            elif len(tokens) != 3:
                fail()

        elif state == "macro":
            attribute = MACRO_ATTRIBUTES.get(keyword)
            if attribute and len(tokens) > 1:
                if attribute in macro:
                    fail("repeated")
                if keyword != "SIZE":
                    macro[attribute] = tuple(word(token) for token in tokens[1:])
                elif len(tokens) == 4 and tokens[2] == "BY":
                    macro[attribute] = (decimal(tokens[1], where), "BY", decimal(tokens[3], where))
                else:
                    fail()
            elif keyword == "ORIGIN" and len(tokens) == 3:
                if origin_given:
                    fail("repeated")
                macro["origin"] = tuple(decimal(token, where) for token in tokens[1:])
                origin_given = True
            elif keyword == "PIN" and len(tokens) == 2:
                pin = tokens[1]
                if pin in macro["pins"]:
                    fail("repeated")
                macro["pins"][pin] = {"ports": []}
                state = "pin"
            elif tokens == ["OBS"]:
                counts["OBS"] += 1
                state = "obs"
            elif tokens == ["END", macro["name"]]:
                state = "top"
            else:
                fail()

        elif state == "pin":
            attributes = macro["pins"][pin]
            if keyword.startswith("ANTENNA"):
                counts["ANTENNA"] += 1
            elif keyword in PIN_ATTRIBUTES and len(tokens) > 1:
                if PIN_ATTRIBUTES[keyword] in attributes:
                    fail("repeated")
                attributes[PIN_ATTRIBUTES[keyword]] = tuple(tokens[1:])
            elif tokens == ["PORT"]:
                port, layer = [], None
                state = "port"
            elif tokens == ["END", pin]:
                state = "macro"
            else:
                fail()

        elif state == "port":
            if keyword == "LAYER" and len(tokens) == 2:
                layer = tokens[1]
            elif keyword == "RECT" and len(tokens) == 5 and layer:
                x1, y1, x2, y2 = (decimal(token, where) for token in tokens[1:])
                port.append((layer, "RECT", (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
            elif keyword == "POLYGON" and len(tokens) >= 7 and len(tokens) % 2 == 1 and layer:
                port.append((layer, "POLYGON", tuple(decimal(token, where) for token in tokens[1:])))
            elif tokens == ["END"]:
                macro["pins"][pin]["ports"].append(tuple(sorted(port)))
                state = "pin"
            else:
                fail()

        elif state == "obs":
            if tokens == ["END"]:
                state = "macro"
            elif keyword not in ("LAYER", "RECT", "POLYGON", "VIA"):
                fail()

        else:
            raise LefError(f"{where}: text after END LIBRARY: {text}")

    if state not in ("top", "done"):
        raise LefError(f"{path}: the file ends inside a block")
    if macro is None:
        raise LefError(f"{path}: no MACRO")
    if macro_name and macro["name"] != macro_name:
        raise LefError(f"{path}: the MACRO is {macro['name']}, not {macro_name}")
    for attributes in macro["pins"].values():
        attributes["ports"].sort()
    return macro, counts


def supply_ports(macro):
    return {name: len(pin["ports"]) for name, pin in sorted(macro["pins"].items())
            if pin.get("use", ("",))[0] in SUPPLY_USES}


def describe(role, path, macro, counts):
    supplies = " ".join(f"{name} {ports}" for name, ports in supply_ports(macro).items()) or "none"
    return (f"{role} {path}: macro {macro['name']}, {len(macro['pins'])} pins, supply ports {supplies}, "
            f"ignored {counts['OBS']} OBS and {counts['ANTENNA']} ANTENNA statements")


# COMPARISON
def compare(reference, new):
    failures = []
    if reference["name"] != new["name"]:
        failures.append(f"macro name: reference {reference['name']}, new {new['name']}")
    for label in MACRO_ATTRIBUTES.values():
        if reference.get(label) != new.get(label):
            failures.append(f"{label}: reference {show(reference.get(label))}, new {show(new.get(label))}")
    if reference["origin"] != new["origin"]:
        failures.append(f"outline origin: reference {show(reference['origin'])}, new {show(new['origin'])}")

    names, new_names = set(reference["pins"]), set(new["pins"])
    for name in sorted(names - new_names):
        failures.append(f"missing pin {name}: {show_ports(reference['pins'][name]['ports'])}")
    for name in sorted(new_names - names):
        failures.append(f"extra pin {name}: {show_ports(new['pins'][name]['ports'])}")

    for name in sorted(names & new_names):
        old, pin = reference["pins"][name], new["pins"][name]
        for label in PIN_ATTRIBUTES.values():
            if old.get(label) != pin.get(label):
                failures.append(f"{label} of pin {name}: reference {show(old.get(label))}, new {show(pin.get(label))}")
        if old["ports"] == pin["ports"]:
            continue
        if old.get("use", ("",))[0] in SUPPLY_USES:
            old_ports, new_ports = Counter(old["ports"]), Counter(pin["ports"])
            for port in sorted((old_ports - new_ports).elements()):
                failures.append(f"missing supply port {name}: {show_port(port)}")
            for port in sorted((new_ports - old_ports).elements()):
                failures.append(f"extra supply port {name}: {show_port(port)}")
        else:
            failures.append(f"moved pin {name}: reference {show_ports(old['ports'])}, new {show_ports(pin['ports'])}")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference")
    parser.add_argument("new")
    parser.add_argument("--macro", default="bsync")
    args = parser.parse_args()

    try:
        reference, reference_counts = read_abstract(args.reference, args.macro)
        new, new_counts = read_abstract(args.new)
    except (LefError, OSError, UnicodeDecodeError) as error:
        print(f"error: {error}")
        print("verdict ERROR")
        return 2

    print(describe("reference", args.reference, reference, reference_counts))
    print(describe("new", args.new, new, new_counts))
    failures = compare(reference, new)
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"verdict FAIL: {len(failures)} difference{'s' if len(failures) > 1 else ''}")
        return 1
    print("verdict PASS: same outline, pins, shapes and supply ports")
    return 0


if __name__ == "__main__":
    sys.exit(main())
