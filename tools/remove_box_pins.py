"""Copy a netlist, or a list of black boxes, with some input pins of one black box taken off."""
import re
import sys


def closing(text, start):
    """Index of the parenthesis that closes the one at start, passing over escaped names."""
    depth = 0
    index = start
    while index < len(text):
        char = text[index]
        if char == "\\":
            while index < len(text) and not text[index].isspace():
                index += 1
            continue
        if char == "(":
            depth += 1
        elif char == ")":
            depth -= 1
            if depth == 0:
                return index
        index += 1
    sys.exit(f"remove_box_pins.py: unbalanced parentheses from offset {start}")


def drop_connection(body, pin):
    """The connection list of one instance without .pin(...), or None if it has none."""
    found = re.search(r"\.\s*" + re.escape(pin) + r"\s*\(", body)
    if not found:
        return None
    end = closing(body, found.end() - 1) + 1
    before = body[:found.start()].rstrip()
    after = body[end:].lstrip()
    if after.startswith(","):
        return before + "\n    " + after[1:].lstrip()
    if before.endswith(","):
        return before[:-1] + "\n  " + after
    return before + after


def drop_declaration(text, module, pins):
    header = re.search(r"module\s+" + re.escape(module) + r"\s*\((.*?)\);", text, re.S)
    if not header:
        return text, 0
    names = [name.strip() for name in header.group(1).split(",")]
    for pin in pins:
        if pin not in names:
            sys.exit(f"remove_box_pins.py: {pin} is no pin of {module}")
    kept = ", ".join(name for name in names if name not in pins)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    for pin in pins:
        text, count = re.subn(r"\n\s*input(\s*\[[^\]]*\])?\s+" + re.escape(pin) + r"\s*;", "", text)
        if count != 1:
            sys.exit(f"remove_box_pins.py: {pin} of {module} is not declared once as an input")
    return text, 1


def main():
    source, target, module, *pins = sys.argv[1:]
    if not pins:
        sys.exit("remove_box_pins.py: no pin named")
    text = open(source).read()
    text, declared = drop_declaration(text, module, pins)

    # INSTANCES
    pieces = []
    position = 0
    instances = 0
    for found in re.finditer(r"(?m)^\s*" + re.escape(module) + r"\s+(\\\S+\s|\w+)\s*\(", text):
        start = found.end() - 1
        end = closing(text, start)
        body = text[start + 1:end]
        for pin in pins:
            body = drop_connection(body, pin)
            if body is None:
                sys.exit(f"remove_box_pins.py: instance {found.group(1).strip()} has no pin {pin}")
        pieces.append(text[position:start + 1] + body)
        position = end
        instances += 1
    pieces.append(text[position:])
    if not declared and not instances:
        sys.exit(f"remove_box_pins.py: {source} holds neither {module} nor an instance of it")
    open(target, "w").write("".join(pieces))
    print(f"remove_box_pins.py: {' '.join(pins)} taken off {module} in {source} "
          f"({instances} instances{', and its declaration' if declared else ''})")


if __name__ == "__main__":
    main()
