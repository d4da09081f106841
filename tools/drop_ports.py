import re
import sys


def drop(text, port):
    # Header list of a port-list style module
    header = re.search(r"\bmodule\s+\S+\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit("no module header")
    ports = header.group(1)
    if re.search(r"\boutput\b", ports):
        # Declarations inside the header
        kept = [item for item in ports.split(",") if not re.search(rf"\b{port}\s*$", item.strip())]
        if len(kept) == len(ports.split(",")):
            sys.exit(f"no output {port}")
        text = text[:header.start(1)] + ",".join(kept) + text[header.end(1):]
        declaration = re.search(rf"\boutput\s+(wire\s+)?(\[[^\]]*\])\s*{port}\b", ports)
        width = declaration.group(2) if declaration else ""
        return re.sub(r"(\bmodule\s+\S+\s*\(.*?\);)", rf"\1\n  wire {width} {port};", text, count=1, flags=re.S)
    kept = [item for item in ports.split(",") if item.strip() != port]
    if len(kept) == len(ports.split(",")):
        sys.exit(f"no port {port}")
    text = text[:header.start(1)] + ",".join(kept) + text[header.end(1):]
    text, count = re.subn(rf"\boutput(\s+wire)?(\s*\[[^\]]*\])?\s+{port}\s*;", rf"wire\2 {port};", text, count=1)
    if not count:
        sys.exit(f"no output declaration of {port}")
    return text


text = sys.stdin.read()
for name in sys.argv[1:]:
    text = drop(text, name)
sys.stdout.write(text)
