"""Copy a flat Verilog netlist with one output port turned into an inner wire."""
import re
import sys

port = sys.argv[1]
text = sys.stdin.read()
header_end = text.index(");")
header = re.sub(rf"\s*\b{re.escape(port)}\b\s*,", "", text[:header_end])
header = re.sub(rf",\s*\b{re.escape(port)}\b\s*$", "", header)
body = re.sub(rf"\boutput\s+(\[[^\]]*\]\s*)?{re.escape(port)}\s*;", lambda m: f"wire {m.group(1) or ''}{port};", text[header_end:])
sys.stdout.write(header + body)
