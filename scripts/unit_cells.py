#!/usr/bin/env python3
# Cells, flops and macros of the flat slice netlist by unit, for the plan's size table
import re, sys, collections
path = sys.argv[1]
text = open(path).read()
body = text[text.index("module shaper_slice"):]
outputs = {"Y", "QN", "Q", "H", "L", "CON", "SN", "rd_out"}
inst_re = re.compile(r"^[ \t]+([A-Za-z0-9_]+)[ \t]+(\\\S+|\S+)[ \t]*\((.*?)\);", re.M | re.S)
pin_re = re.compile(r"\.(\w+)\((.*?)\)\s*(?:,|$)", re.S)
tok_re = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bhd][0-9a-fA-FxXzZ]+")
def nets(expr):
    expr = expr.strip()
    out = []
    for t in tok_re.findall(expr.replace("{", " ").replace("}", " ").replace(",", " ")):
        out.append(t)
    return out
# port declarations
port_out = set()
for m in re.finditer(r"^\s*output\s+(\[(\d+):(\d+)\]\s*)?(\w+);", body, re.M):
    if m.group(1):
        hi, lo = int(m.group(2)), int(m.group(3))
        for i in range(min(hi, lo), max(hi, lo) + 1):
            port_out.add(f"{m.group(4)}[{i}]")
    else:
        port_out.add(m.group(4))
# aliases
alias = {}
for m in re.finditer(r"^\s*assign\s+(.*?)\s*=\s*(.*?);", body, re.M):
    lhs, rhs = nets(m.group(1)), nets(m.group(2))
    if len(lhs) == len(rhs):
        for a, b in zip(lhs, rhs):
            alias.setdefault(a, set()).add(b); alias.setdefault(b, set()).add(a)
cells = []
driver = {}
for m in inst_re.finditer(body):
    kind, name, conns = m.group(1), m.group(2), m.group(3)
    if kind in ("module", "input", "output", "wire", "assign"):
        continue
    ins, outs = [], []
    for p in pin_re.finditer(conns):
        (outs if p.group(1) in outputs else ins).extend(nets(p.group(2)))
    index = len(cells)
    cells.append((kind, name.lstrip("\\"), ins, outs))
    for n in outs:
        driver[n] = index
def drv(n, seen=None):
    if n in driver:
        return [driver[n]]
    seen = seen or {n}
    res = []
    for a in alias.get(n, ()):
        if a not in seen:
            seen.add(a); res += drv(a, seen)
    return res
sequential = lambda kind: kind.startswith("DFF") or kind.startswith("fakeram")
def unit_of(name):
    parts = name.split("$")[0].split(".")
    if parts[0] == "store" and parts[1].startswith("bank["):
        return "store." + parts[1]
    return parts[0].split("[")[0]
owner = {}
frontier = collections.deque()
for i, (kind, name, ins, outs) in enumerate(cells):
    if sequential(kind) and not name.startswith("_"):
        owner[i] = unit_of(name)
        for n in ins:
            frontier.append((n, owner[i]))
for n in port_out:
    frontier.append((n, "port:" + n.split("[")[0][:3]))
while frontier:
    n, u = frontier.popleft()
    for d in drv(n):
        if d in owner:
            continue
        owner[d] = u
        for x in cells[d][2]:
            frontier.append((x, u))
count = collections.Counter()
seq = collections.Counter()
mac = collections.Counter()
for i, c in enumerate(cells):
    u = owner.get(i, "unreached")
    count[u] += 1
    if c[0].startswith("DFF"): seq[u] += 1
    if c[0].startswith("fakeram"): mac[u] += 1
print(len(cells))
for u, n in count.most_common():
    print(f"{u:20s} {n:7d} flops {seq[u]:6d} macros {mac[u]}")

level = {}
reach = collections.defaultdict(set)
current = []
for i, (kind, name, ins, outs) in enumerate(cells):
    if sequential(kind) and not name.startswith("_"):
        for n in ins: current.append((n, unit_of(name)))
for n in port_out: current.append((n, "port"))
depth = 0
seeds = {i for i,c in enumerate(cells) if sequential(c[0]) and not c[1].startswith("_")}
while current:
    nxt = []
    for n, u in current:
        for d in drv(n):
            if d in seeds: continue
            if d not in level:
                level[d] = depth
            if level[d] == depth and u not in reach[d]:
                reach[d].add(u)
                for x in cells[d][2]: nxt.append((x, u))
    current = nxt; depth += 1
shared = sum(1 for d in reach if len({u.split('.')[0] for u in reach[d]}) > 1)
shared_bank = sum(1 for d in reach if len(reach[d]) > 1)
print("combinational reached", len(reach), "shared between units", shared, "shared incl banks", shared_bank)
