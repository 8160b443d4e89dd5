#!/usr/bin/env python3
"""One name space for nets and cells in a flat Verilog netlist.

Verilog keeps one name space for the nets, ports and instances of a module,
so a netlist in which a net carries the name of a cell is refused by the
readers that follow the standard, the gate-level simulator among them. The
partial sign-off runs between layouts read no netlist, so this check reads
each layout's netlist instead.

Usage: netlist_names.py NETLIST

Exit 0 when every module's names are distinct, 1 when a name is declared
twice or stands for both a net and a cell, and 2 when the netlist cannot be
read (no module, no cell, or a statement of a kind the check does not know).
"""

import re
import sys

DECLARATIONS = ("input", "output", "inout", "wire")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\[[^\]]*\]|[(),;.{}=#]|\S")


def tokens(text):
    """Tokens of the netlist text, comments taken out"""
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


def statements(toks):
    """Statements split at semicolons, with module ends as their own"""
    current = []
    for tok in toks:
        if tok == "endmodule" and not current:
            yield ["endmodule"]
        elif tok == ";":
            yield current
            current = []
        else:
            current.append(tok)
    if current:
        yield current


def name(tok):
    """An escaped identifier and a plain one name the same object"""
    return tok[1:] if tok.startswith("\\") else tok


def read(path):
    """Each module's declared nets and cells, with the lines of errors"""
    with open(path) as channel:
        toks = tokens(channel.read())
    modules = {}
    module = None
    errors = []
    for statement in statements(toks):
        if not statement:
            continue
        head = statement[0]
        if head == "module":
            module = name(statement[1])
            modules[module] = {"nets": {}, "cells": {}}
            continue
        if head == "endmodule":
            module = None
            continue
        if module is None:
            errors.append("statement outside a module: " + " ".join(statement[:4]))
            continue
        scope = modules[module]
        if head in DECLARATIONS:
            for tok in statement[1:]:
                if tok in (",", "wire", "reg", "signed") or tok.startswith("["):
                    continue
                if not (tok.startswith("\\") or re.match(r"[A-Za-z_]", tok)):
                    errors.append("unread declaration in %s: %s" % (module, " ".join(statement[:6])))
                    break
                scope["nets"][name(tok)] = scope["nets"].get(name(tok), 0) + 1
            continue
        if head == "assign":
            continue
        if len(statement) >= 3 and statement[2] == "(" and re.match(r"[A-Za-z_\\]", statement[1]):
            cell = name(statement[1])
            scope["cells"][cell] = scope["cells"].get(cell, 0) + 1
            continue
        errors.append("unread statement in %s: %s" % (module, " ".join(statement[:6])))
    return modules, errors


def main():
    if len(sys.argv) != 2:
        print("usage: netlist_names.py NETLIST")
        return 2
    path = sys.argv[1]
    try:
        modules, errors = read(path)
    except OSError as error:
        print("netlist_names: FAIL, cannot read %s: %s" % (path, error))
        return 2
    for error in errors[:10]:
        print("netlist_names: FAIL, " + error)
    cells = sum(len(scope["cells"]) for scope in modules.values())
    if errors or not modules or cells == 0:
        print("netlist_names: FAIL, %s not read (%d modules, %d cells, %d unread statements)"
              % (path, len(modules), cells, len(errors)))
        return 2
    clashes = []
    for module, scope in sorted(modules.items()):
        for cell, count in sorted(scope["cells"].items()):
            if count > 1:
                clashes.append("%s: cell %s is declared %d times" % (module, cell, count))
            if cell in scope["nets"]:
                clashes.append("%s: %s names both a net and a cell" % (module, cell))
    for clash in clashes[:20]:
        print("netlist_names: FAIL, " + clash)
    nets = sum(len(scope["nets"]) for scope in modules.values())
    if clashes:
        print("netlist_names: FAIL, %d names clash in %s" % (len(clashes), path))
        return 1
    print("netlist_names: pass, %d cells and %d nets in %d module(s) of %s have distinct names"
          % (cells, nets, len(modules), path))
    return 0


if __name__ == "__main__":
    sys.exit(main())
