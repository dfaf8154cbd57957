# fails: setup req_valid core_clk
import re
import sys

text = open(sys.argv[1]).read()
pin = text.index('pin("req_valid") {')
group = text.index("timing_type : setup_rising;", pin)
start = text.rindex("timing() {", pin, group)
end = text.index("}\n      }", group)


def later(match):
    return f"{match.group(1)}{float(match.group(2)) + 10.0:.3f}{match.group(3)}"


shifted = re.sub(r'((?:rise|fall)_constraint\(scalar\) \{\s*values\(")([-0-9.eE]+)("\);)', later, text[start:end])
if shifted == text[start:end]:
    sys.exit("req_valid_setup_later: no setup value found")
open(sys.argv[2], "w").write(text[:start] + shifted + text[end:])
