#!/usr/bin/env python3
import re
import sys


def main():
    source, target, top, ports = sys.argv[1], sys.argv[2], sys.argv[3], set(sys.argv[4:])
    text = open(source).read()
    header = re.compile(r"(module\s+" + re.escape(top) + r"\s*\()([^;]*?)(\)\s*;)", re.S)
    match = header.search(text)
    if not match:
        sys.exit(f"{source}: no module {top}")
    names = [name.strip() for name in match.group(2).split(",")]
    missing = ports - set(names)
    if missing:
        sys.exit(f"{source}: {top} has no port {', '.join(sorted(missing))}")
    kept = ", ".join(name for name in names if name not in ports)
    body_start = match.end()
    body_end = text.index("endmodule", body_start)
    body = text[body_start:body_end]
    for port in ports:
        body = re.sub(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;)",
                      r"\1wire\2", body, flags=re.M)
    open(target, "w").write(text[:match.start()] + match.group(1) + kept + match.group(3)
                            + body + text[body_end:])


if __name__ == "__main__":
    main()
