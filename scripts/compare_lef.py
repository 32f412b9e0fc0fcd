#!/usr/bin/env python3
# ============================================================================
# compare_lef.py
# Outline and pins of two abstract LEFs compared
# ============================================================================

import argparse
import sys
from collections import Counter
from decimal import Decimal, InvalidOperation
from pathlib import Path

HEADER_STATEMENTS = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "MANUFACTURINGGRID"}


class Unreadable(Exception):
    pass


class Tokens:
    def __init__(self, path):
        try:
            text = Path(path).read_text()
        except OSError as error:
            raise Unreadable(f"cannot read {path}: {error.strerror}")
        except UnicodeDecodeError:
            raise Unreadable(f"cannot read {path}: not a text file")
        self.path = path
        self.words = []
        for line_number, line in enumerate(text.splitlines(), 1):
            for word in line.split("#", 1)[0].replace(";", " ; ").split():
                self.words.append((word, line_number))
        self.at = 0

    def fail(self, message):
        line = self.words[min(max(self.at - 1, 0), len(self.words) - 1)][1] if self.words else 0
        raise Unreadable(f"cannot parse {self.path} at line {line}: {message}")

    def next(self):
        if self.at >= len(self.words):
            self.fail("the file ends early")
        self.at += 1
        return self.words[self.at - 1][0]

    def peek(self):
        return self.words[self.at][0] if self.at < len(self.words) else None

    def statement(self):
        """The words up to the next semicolon."""
        words = []
        while (word := self.next()) != ";":
            words.append(word)
        return words


def number(tokens, word):
    try:
        return Decimal(word)
    except InvalidOperation:
        tokens.fail(f"{word!r} is not a number")


def read_port(tokens, shapes):
    layer = None
    while (word := tokens.next()) != "END":
        words = tokens.statement()
        if words[:1] == ["MASK"]:
            words = words[2:]
        if word == "LAYER" and words:
            layer = words[0]
        elif word == "CLASS":
            continue
        elif word == "VIA" and len(words) == 3:
            shapes[("VIA", words[2]) + tuple(number(tokens, value) for value in words[:2])] += 1
        elif word == "RECT" and layer and len(words) == 4:
            shapes[("RECT", layer) + tuple(number(tokens, value) for value in words)] += 1
        elif word == "POLYGON" and layer and len(words) >= 6 and len(words) % 2 == 0:
            shapes[("POLYGON", layer) + tuple(number(tokens, value) for value in words)] += 1
        else:
            tokens.fail(f"'{' '.join([word] + words)}' in a PORT")


def read_pin(tokens, name):
    pin = {"direction": None, "use": None, "shapes": Counter()}
    while (word := tokens.next()) != "END":
        if word == "PORT":
            read_port(tokens, pin["shapes"])
            continue
        words = tokens.statement()
        if word in ("DIRECTION", "USE"):
            if not words:
                tokens.fail(f"{word} without a value in pin {name}")
            pin[word.lower()] = " ".join(words)
    if tokens.next() != name:
        tokens.fail(f"pin {name} does not end with its name")
    if not pin["shapes"]:
        tokens.fail(f"pin {name} has no shape")
    return pin


def skip_obstructions(tokens):
    while (word := tokens.next()) != "END":
        tokens.statement()


def read_macro(tokens, name):
    macro = {"name": name, "size": None, "origin": (Decimal(0), Decimal(0)), "pins": {}}
    while True:
        word = tokens.next()
        if word == "END":
            if tokens.next() != name:
                tokens.fail(f"macro {name} does not end with its name")
            break
        if word == "PIN":
            pin_name = tokens.next()
            if pin_name in macro["pins"]:
                tokens.fail(f"pin {pin_name} twice")
            macro["pins"][pin_name] = read_pin(tokens, pin_name)
        elif word == "OBS":
            skip_obstructions(tokens)
        elif word == "SIZE":
            words = tokens.statement()
            if len(words) != 3 or words[1] != "BY":
                tokens.fail("SIZE is not 'SIZE w BY h'")
            macro["size"] = (number(tokens, words[0]), number(tokens, words[2]))
        elif word == "ORIGIN":
            words = tokens.statement()
            if len(words) != 2:
                tokens.fail("ORIGIN is not 'ORIGIN x y'")
            macro["origin"] = (number(tokens, words[0]), number(tokens, words[1]))
        else:
            tokens.statement()
    if macro["size"] is None:
        tokens.fail(f"macro {name} has no SIZE")
    if not macro["pins"]:
        tokens.fail(f"macro {name} has no PIN")
    return macro


def read_lef(path):
    tokens = Tokens(path)
    macros = []
    while (word := tokens.next()) != "END" or tokens.peek() != "LIBRARY":
        if word in HEADER_STATEMENTS:
            tokens.statement()
        elif word == "UNITS":
            while tokens.next() != "END":
                tokens.statement()
            if tokens.next() != "UNITS":
                tokens.fail("UNITS does not end with END UNITS")
        elif word == "MACRO":
            macros.append(read_macro(tokens, tokens.next()))
        else:
            tokens.fail(f"{word} at the top level")
    if len(macros) != 1:
        tokens.fail(f"{len(macros)} macros where one was expected")
    return macros[0]


def text(values, joint=" "):
    return joint.join(format(value.normalize(), "f") if isinstance(value, Decimal) else value for value in values)


def differences(reference, built):
    found = []
    if reference["name"] != built["name"]:
        found.append(f"macro: {reference['name']} in the reference, {built['name']} built")
    for key in ("size", "origin"):
        if reference[key] != built[key]:
            found.append(f"{key}: {text(reference[key], ' x ')} in the reference, {text(built[key], ' x ')} built")

    for name in sorted(reference["pins"].keys() - built["pins"].keys()):
        found.append(f"pin {name}: missing from the built LEF")
    for name in sorted(built["pins"].keys() - reference["pins"].keys()):
        found.append(f"pin {name}: not in the reference")

    for name in sorted(reference["pins"].keys() & built["pins"].keys()):
        old, new = reference["pins"][name], built["pins"][name]
        for key in ("direction", "use"):
            if old[key] != new[key]:
                found.append(f"pin {name}: {key} {old[key]} in the reference, {new[key]} built")
        old_layers = sorted({shape[1] for shape in old["shapes"] if shape[0] != "VIA"})
        new_layers = sorted({shape[1] for shape in new["shapes"] if shape[0] != "VIA"})
        if old_layers != new_layers:
            found.append(f"pin {name}: layers {' '.join(old_layers)} in the reference, {' '.join(new_layers)} built")
        for shape in sorted((old["shapes"] - new["shapes"]).elements()):
            found.append(f"pin {name}: {text(shape)} only in the reference")
        for shape in sorted((new["shapes"] - old["shapes"]).elements()):
            found.append(f"pin {name}: {text(shape)} only in the built LEF")
    return found


def main():
    parser = argparse.ArgumentParser(description="Outline and pins of a built abstract against a reference")
    parser.add_argument("reference")
    parser.add_argument("built")
    arguments = parser.parse_args()

    try:
        reference = read_lef(arguments.reference)
        built = read_lef(arguments.built)
    except Unreadable as error:
        print(f"compare_lef: FAIL, {error}")
        return 1

    found = differences(reference, built)
    for line in found:
        print(f"compare_lef: {line}")
    if found:
        print(f"compare_lef: FAIL, {len(found)} differences between {arguments.built} and {arguments.reference}")
        return 1
    shapes = sum(sum(pin["shapes"].values()) for pin in built["pins"].values())
    print(f"compare_lef: PASS, {arguments.built} has the outline {text(built['size'], ' x ')} and the {len(built['pins'])} pins"
          f" ({shapes} shapes) of {arguments.reference}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
