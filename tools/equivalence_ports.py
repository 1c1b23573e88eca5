#!/usr/bin/env python3
import re
import sys

module = sys.argv[1]
ports = set(sys.argv[2:])
text = sys.stdin.read()
start = re.search(r"\bmodule\s+%s\s*\(" % re.escape(module), text)
if not start:
    sys.exit("module %s not found" % module)
end = text.index(");", start.end())
names = [name.strip() for name in text[start.end():end].split(",")]
missing = ports - set(names)
if missing:
    sys.exit("ports not found in %s: %s" % (module, " ".join(sorted(missing))))
# The ports become plain wires, as --remove-port makes them in the reference, so that the scan
# outputs, which the RTL leaves tied, are not compared
header = text[:start.end()] + ",\n    ".join(name for name in names if name not in ports) + text[end:]
body_end = header.index("endmodule", start.end())
body = header[start.end():body_end]
for port in ports:
    body, count = re.subn(r"\boutput(\s+(?:\[[^\]]*\]\s*)?)%s\s*;" % re.escape(port), r"wire\g<1>%s;" % port, body)
    if count != 1:
        sys.exit("declaration of output %s not found" % port)
sys.stdout.write(header[:start.end()] + body + header[body_end:])
