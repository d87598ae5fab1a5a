"""Copy a flat gate netlist with some output ports turned into inner wires."""
import re
import sys

source, target, *ports = sys.argv[1:]
text = open(source).read()
for port in ports:
    pattern = re.escape(port)
    header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
    names = [name.strip() for name in header.group(1).split(",")]
    if port not in names:
        sys.exit(f"remove_ports.py: {port} is no port of {source}")
    kept = ",\n    ".join(name for name in names if name != port)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    text, count = re.subn(r"\boutput(\s*\[[^\]]*\])?\s+" + pattern + r"\s*;", r"wire\1 " + port + ";", text)
    if count != 1:
        sys.exit(f"remove_ports.py: no single output declaration of {port}")
open(target, "w").write(text)
