"""Writes a copy of a flat netlist with one output port turned into a wire."""
import re
import sys

top, port, source, target = sys.argv[1:5]
text = open(source).read()
match = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
if not match:
    sys.exit(f"remove_port: no module {top} in {source}")
ports = [name.strip() for name in match.group(1).split(",")]
if port not in ports:
    sys.exit(f"remove_port: {top} has no port {port}")
header = "module " + top + " (" + ", ".join(name for name in ports if name != port) + ");"
body_start = match.end()
body_end = text.index("endmodule", body_start)
body, count = re.subn(r"\boutput(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;",
                      r"wire\1" + port + ";", text[body_start:body_end], count=1)
if count != 1:
    sys.exit(f"remove_port: no output declaration of {port}")
open(target, "w").write(text[:match.start()] + header + body + text[body_end:])
