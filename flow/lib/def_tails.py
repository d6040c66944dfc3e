import re
import sys

# KLayout's DEF reader joins a path's last segment into the one before when it
# is only a few nm long, and the joined path then ends at the short segment's
# end with no extension. The router writes such tails, 3 nm long with an
# extension of 0, inside the half-width extension of the segment before
# (x from 9,117 to 9,120 after a segment ending at 9,120), so the stream lost
# the 6 nm of metal between them (9 wires of the top). A tail that lies inside
# the extension of the segment before is dropped here, which leaves the
# shapes as they were. A tail that a path starts with is kept.
source, target = sys.argv[1], sys.argv[2]
half_width = 9  # nm, the narrowest layers' half width (M1 to M3)

text = open(source).read()
start = text.index("\nNETS ")
end = text.index("\nEND NETS", start)
point = r"\(\s*(\*|-?\d+)\s+(\*|-?\d+)\s*\)"
tail = r"\(\s*(\*|-?\d+)\s+(\*|-?\d+)\s+0\s*\)"
pattern = re.compile(point + r"(\s+)" + tail + r"(?=\s*(?:NEW\s|;))")
dropped = 0


def drop(match):
    global dropped
    x0, y0, space, x1, y1 = match.groups()
    # a path's first point has no segment before it to cover the tail
    if re.search(r"(?:ROUTED|NEW)\s+\w+\s*(?:TAPER\s*)?$", match.string[max(0, match.start() - 40):match.start()]):
        return match.group(0)
    if x1 == "*" and y1 != "*" and y0 != "*":
        length = abs(int(y1) - int(y0))
    elif y1 == "*" and x1 != "*" and x0 != "*":
        length = abs(int(x1) - int(x0))
    else:
        return match.group(0)
    if length > half_width:
        return match.group(0)
    dropped += 1
    return match.group(0)[:match.start(3) - match.start(0)]


nets = pattern.sub(drop, text[start:end])
open(target, "w").write(text[:start] + nets + text[end:])
print(f"def_tails: {dropped} tails dropped from {source}")
