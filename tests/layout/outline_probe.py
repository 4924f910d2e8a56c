"""Write floorplans that the layout check must reject.

outline: the top's floorplan with release 1.1's die, 2,981.76 x 1,988.28 um.
ratio:   the top's floorplan 200 um taller, 0.740 high for its width.
pitch:   the partition's floorplan with its north pins closed up to 2.88 um.
crowded: the partition's floorplan with 200 more scan flops (12,701 um2), 54.6%.
"""
import re
import sys

kind, source, target = sys.argv[1:4]
text = open(source).read()

if kind == "outline":
    text, count = re.subn(r"^DIEAREA \( 0 0 \) \( \d+ \d+ \) ;", "DIEAREA ( 0 0 ) ( 2981760 1988280 ) ;", text, flags=re.M)
    if count != 1:
        sys.exit("outline probe: no DIEAREA line")
elif kind == "ratio":
    text, count = re.subn(r"^DIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;",
                          lambda match: f"DIEAREA ( 0 0 ) ( {match.group(1)} {int(match.group(2)) + 200000} ) ;", text, flags=re.M)
    if count != 1:
        sys.exit("ratio probe: no DIEAREA line")
elif kind == "pitch":
    pins = re.search(r"^PINS \d+ ;\n.*?^END PINS", text, flags=re.M | re.S)
    placed = list(re.finditer(r"\+ USE SIGNAL\s*\+ PORT\s*\+ LAYER Metal4 [^\n]*\n\s*\+ (?:FIXED|PLACED) \( (\d+) (\d+) \)", pins.group(0)))
    if len(placed) < 100:
        sys.exit(f"pitch probe: {len(placed)} Metal4 signal pins found")
    first = min(int(match.group(1)) for match in placed)
    rank = {match.start(): index for index, match in enumerate(sorted(placed, key=lambda match: int(match.group(1))))}
    block = pins.group(0)
    for match in sorted(placed, key=lambda match: match.start(), reverse=True):
        start, end = match.span(1)
        block = block[:start] + str(first + rank[match.start()] * 2880) + block[end:]
    text = text[:pins.start()] + block + text[pins.end():]
elif kind == "crowded":
    extra = "".join(f"    - utilization_probe_{index} sg13g2_sdfrbpq_1 ;\n" for index in range(200))
    text, count = re.subn(r"^COMPONENTS (\d+) ;\n", lambda match: f"COMPONENTS {int(match.group(1)) + 200} ;\n{extra}", text, flags=re.M)
    if count != 1:
        sys.exit("crowded probe: no COMPONENTS line")
else:
    sys.exit(f"outline probe: unknown kind {kind}")

open(target, "w").write(text)
