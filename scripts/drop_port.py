import re
import sys

port = sys.argv[1]
text = sys.stdin.read()

# the port leaves the module's port list and stays as a wire
header = re.search(r"\bmodule\s+\S+\s*\((.*?)\);", text, re.S)
ports = [name.strip() for name in header.group(1).split(",")]
kept = ", ".join(name for name in ports if name != port)
text = text[:header.start(1)] + kept + text[header.end(1):]
text, count = re.subn(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", r"\1wire\2" + port + ";", text, flags=re.M)
if count != 1:
    sys.exit(f"drop_port: no single output declaration of {port}")
sys.stdout.write(text)
