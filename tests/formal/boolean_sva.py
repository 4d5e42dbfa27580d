#!/usr/bin/env python3
"""Copy RTL files with each implication in a concurrent assertion written as a boolean.

The formal front end takes concurrent assertions only in boolean form, so
``A |-> B`` becomes ``!(A) || (B)`` and ``A |=> B`` becomes ``!$past(A) || (B)``.
Nothing else in a file is changed, and a rewritten assertion keeps its lines."""

import argparse
import pathlib
import re
import sys

ASSERTION = re.compile(r"(\w+)\s*:\s*assert\s+property\s*\(")
CLOCKING = re.compile(r"\s*@\s*\(\s*posedge\s+\w+\s*\)\s*(disable\s+iff\s*)?")
SEQUENCE_SYMBOLS = ("##", "[*", "[=", "[->", "#-#", "#=#")
SEQUENCE_WORDS = re.compile(r"\b(s_)?(throughout|within|intersect|until|until_with|eventually|"
                            r"nexttime|always|implies|iff|not|and|or|first_match|strong|weak)\b")


class Refused(Exception):
    pass


def closing_paren(text, start):
    """Index of the parenthesis that closes the one at text[start]."""
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return index
    raise Refused("unbalanced parentheses")


def top_level_implications(body):
    """Positions of |-> and |=> outside every parenthesis."""
    found = []
    depth = 0
    for index, char in enumerate(body):
        if char == "(":
            depth += 1
        elif char == ")":
            depth -= 1
        elif depth == 0 and body.startswith(("|->", "|=>"), index):
            found.append(index)
    return found


def spaced(text, before, after):
    """text with before and after put round it inside its own leading and trailing space."""
    core = text.strip()
    start = text.index(core)
    return text[:start] + before + core + after + text[start + len(core):]


def rewrite_body(name, body):
    for symbol in SEQUENCE_SYMBOLS:
        if symbol in body:
            raise Refused(f"{name}: sequence operator {symbol!r}")
    word = SEQUENCE_WORDS.search(body)
    if word:
        raise Refused(f"{name}: property operator {word.group(0)!r}")
    if "|->" in body or "|=>" in body:
        positions = top_level_implications(body)
        if len(positions) != 1:
            raise Refused(f"{name}: {len(positions)} implications outside parentheses")
        position = positions[0]
        antecedent = body[:position]
        consequent = body[position + 3:]
        if "|->" in consequent or "|=>" in consequent or "|->" in antecedent or "|=>" in antecedent:
            raise Refused(f"{name}: nested implication")
        if body[position:position + 3] == "|=>":
            if "$past" in antecedent:
                raise Refused(f"{name}: $past in the antecedent of |=>")
            lead = "!$past("
        else:
            lead = "!("
        return (spaced(antecedent, lead, ")") + "||" + spaced(consequent, "(", ")"),
                "implication")
    return body, "boolean"


def statement(text, name):
    """The assertion labelled name in text, with its white space collapsed."""
    for match in ASSERTION.finditer(text):
        if match.group(1) == name:
            end = closing_paren(text, match.end() - 1)
            return " ".join(text[match.start():end + 1].split())
    return None


def rewrite(text, path, report):
    out = []
    position = 0
    for match in ASSERTION.finditer(text):
        if match.start() < position:
            continue
        name = match.group(1)
        open_index = match.end() - 1
        close_index = closing_paren(text, open_index)
        inner = text[open_index + 1:close_index]
        clocking = CLOCKING.match(inner)
        if not clocking:
            raise Refused(f"{name}: no clocking event")
        rest = inner[clocking.end():]
        if clocking.group(1):
            if not rest.lstrip().startswith("("):
                raise Refused(f"{name}: disable iff without parentheses")
            offset = len(rest) - len(rest.lstrip())
            disable_end = closing_paren(rest, offset) + 1
            head = inner[:clocking.end()] + rest[:disable_end]
            body = rest[disable_end:]
        else:
            head = inner[:clocking.end()]
            body = rest
        new_body, kind = rewrite_body(name, body)
        out.append(text[position:open_index + 1])
        out.append(head + new_body)
        position = close_index
        line = text.count("\n", 0, match.start()) + 1
        report.append(f"{path}:{line}: {name} ({kind})")
    out.append(text[position:])
    return "".join(out)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("--same", action="append", default=[], metavar="FILE:NAME",
                        help="assertion NAME of FILE, which must appear word for word in the files")
    parser.add_argument("files", nargs="+", type=pathlib.Path)
    args = parser.parse_args()

    args.out.mkdir(parents=True, exist_ok=True)
    report = []
    try:
        for path in args.files:
            text = path.read_text()
            (args.out / path.name).write_text(rewrite(text, path, report))
        for same in args.same:
            path, name = same.rsplit(":", 1)
            original = statement(pathlib.Path(path).read_text(), name)
            copies = [statement(file.read_text(), name) for file in args.files]
            if original is None:
                raise Refused(f"{name}: not in {path}")
            if original not in copies:
                raise Refused(f"{name}: differs from the one in {path}")
            print(f"SAME {name} as in {path}")
    except Refused as error:
        print(f"REFUSED {error}")
        return 1
    for line in report:
        print(f"ASSERTION {line}")
    print(f"{len(report)} assertions in {len(args.files)} files")
    return 0


if __name__ == "__main__":
    sys.exit(main())
