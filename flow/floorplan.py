# block ram floorplan, run before placement
#
# The card uses 206 of the 208 EBR. Left to the placer, the last memories fill whatever
# sites remain, so one 15-EBR combiner memory ends up spread over the whole die and its
# wide datapath congests the routing. Every DP16KD is therefore bound here, each unit's
# memories packed around an anchor: the links and the SDRAM FIFOs beside their pins, and
# each of the four core lanes in its own column strip (combiner low, histogram and
# pass-two ring high).
import re

ebr_sites = []
for bel in ctx.getBels():
    if ctx.getBelType(bel) == "DP16KD":
        loc = ctx.getBelLocation(bel)
        ebr_sites.append((loc.x, loc.y, bel))
if len(ebr_sites) != 208:
    raise RuntimeError(f"floorplan: expected 208 EBR sites, found {len(ebr_sites)}")

left = min(x for x, _, _ in ebr_sites)
right = max(x for x, _, _ in ebr_sites)
lane_x = [left + (right - left) * (lane + 0.5) / 4 for lane in range(4)]
middle_x = (left + right) / 2


def pin_anchor(prefix):
    spots = []
    for name, cell in ctx.cells:
        # the packer has only constrained the pins so far, through their BEL attribute
        if cell.type == "TRELLIS_IO" and name.startswith(prefix) and "BEL" in cell.attrs:
            site = re.match(r"X(\d+)/Y(\d+)/", str(cell.attrs["BEL"]))
            spots.append((int(site.group(1)), int(site.group(2))))
    if not spots:
        raise RuntimeError(f"floorplan: no placed pin starts with {prefix}")
    return (sum(x for x, _ in spots) / len(spots), sum(y for _, y in spots) / len(spots))


# memory groups: pattern, anchor, and the order of the lanes' growth
edge_rules = [
    (r"^ingress\.", pin_anchor("rx_data")),
    (r"^egress\.", pin_anchor("tx_data")),
    (r"^staging\.channel\[0\]\.", pin_anchor("sdram0_")),
    (r"^staging\.channel\[1\]\.", pin_anchor("sdram1_")),
    (r"^staging\.channel\[2\]\.", pin_anchor("sdram2_")),
    (r"^staging\.channel\[3\]\.", pin_anchor("sdram3_")),
    (r"^core\.scan\.", (middle_x, 30)),
]
lane_rules = [
    (r"^core\.lane\[{lane}\]\.combiner\.slot_(state_)?memory", 76),
    (r"^core\.lane\[{lane}\]\.combiner\.queue_memory", 76),
    (r"^core\.lane\[{lane}\]\.histogram\.", 34),
    (r"^core\.pass_two\.lane\[{lane}\]\.", 34),
]

memories = []
for name, cell in ctx.cells:
    if cell.type == "DP16KD":
        memories.append(name)
memories.sort()
claimed = set()


def members(pattern):
    found = [name for name in memories if re.match(pattern, name)]
    claimed.update(found)
    return found


free = {(x, y): bel for x, y, bel in ebr_sites}
placed = {}


def take(name, anchor):
    if not free:
        raise RuntimeError(f"floorplan: no EBR site left for {name}")
    ax, ay = anchor
    site = min(free, key=lambda s: (abs(s[0] - ax) + abs(s[1] - ay), s))
    placed[name] = free.pop(site)


for pattern, anchor in edge_rules:
    for name in members(pattern):
        take(name, anchor)

lane_queues = []
for lane in range(4):
    queue = []
    for pattern, anchor_y in lane_rules:
        queue += [(name, (lane_x[lane], anchor_y)) for name in members(pattern.format(lane=lane))]
    lane_queues.append(queue)

# the outer lanes grow first, because the link and SDRAM memories already crowd their edges
for step in range(max(len(queue) for queue in lane_queues)):
    for lane in (0, 3, 1, 2):
        if step < len(lane_queues[lane]):
            take(*lane_queues[lane][step])

unclaimed = [name for name in memories if name not in claimed]
if unclaimed:
    raise RuntimeError(f"floorplan: no rule for {len(unclaimed)} block rams, first {unclaimed[0]}")

for name, bel in placed.items():
    ctx.cells[name].setAttr("BEL", bel)
print(f"floorplan: {len(placed)} block rams bound, {len(free)} EBR sites free")
