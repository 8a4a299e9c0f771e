import re
import sys

# Signal and clock wiring only: the ports are bond pads on TopMetal2, and supplies are SPECIALNETS
ALLOWED = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5"}

section = None
nets = 0
wired = 0
misses = []
net = None
with open(sys.argv[1]) as layout:
    for line in layout:
        words = line.split()
        if not words:
            continue
        if words[0] == "NETS":
            section = "nets"
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == "NETS":
            section = "done"
            continue
        if section != "nets":
            continue
        if words[0] == "-":
            net = words[1]
            nets += 1
        for layer in re.findall(r"(?:ROUTED|NEW|FIXED|COVER)\s+(\S+)", line):
            wired += 1
            if layer not in ALLOWED:
                misses.append(f"{net} on {layer}")

if section != "done" or nets == 0 or wired == 0:
    print(f"LAYERS FAIL: no complete NETS section with wiring in {sys.argv[1]}")
    sys.exit(1)
print(f"{nets} nets, {wired} wire segments, {len(misses)} above Metal5")
for miss in misses[:20]:
    print(f"  {miss}")
if misses:
    print("LAYERS FAIL")
    sys.exit(1)
