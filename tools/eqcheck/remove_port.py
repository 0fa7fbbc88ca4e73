# Netlist without one port

import re
import sys


def remove_port(text, port):
    # take the port out of the module header
    header = re.search(r"module\s+pce\s*\((.*?)\);", text, re.S)
    if header is None:
        raise SystemExit("remove_port: no header of module pce")
    names = [name.strip() for name in header.group(1).split(",")]
    if port not in names:
        raise SystemExit(f"remove_port: module pce has no port {port}")
    kept = ", ".join(name for name in names if name != port)
    text = text[:header.start(1)] + kept + text[header.end(1):]

    # keep its driver on a plain wire
    declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;)", re.M)
    text, count = declaration.subn(r"\1wire\2", text)
    if count != 1:
        raise SystemExit(f"remove_port: found {count} output declarations of {port}")
    return text


def main():
    port, source, target = sys.argv[1:4]
    with open(source) as handle:
        text = handle.read()
    with open(target, "w") as handle:
        handle.write(remove_port(text, port))
    print(f"remove_port: {target} has no port {port}")


if __name__ == "__main__":
    main()
