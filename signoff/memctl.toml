# memctl: judge of a routed result
#
# One configuration judges the start, a rerun with no edits, the stock repair
# and the tool's result. Name the result's folder with -D:
#   signoff run signoff/memctl.toml -D result=build/memctl/eco/final \
#     --only timing,placement,routing,frozen,equiv,drc --out build/memctl/judge/eco
# The reduced configuration also needs -D top=memctl_small, -D start=... and
# -D design=tests/cases/memctl/design_small.json.

include = "signoff/memctl.limits.toml"
design = "$design"

[vars]
design = "tests/cases/memctl/design.json"
result = "build/memctl/start"
start = "build/memctl/start"
top = "memctl"
sdc = "tests/cases/memctl/sdc"

[files]
synth = "$start/$top.synth.v"
odb = "$result/$top.odb"
gds = "$result/$top.gds"

[[mode]]
name = "func"
sdc = ["$sdc/func.sdc"]

[[mode]]
name = "coremux"
sdc = ["$sdc/coremux.sdc"]

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeram7_64x21"

# clock_tree is left out because the tool's clock-arrival moves change which
# leaf net a sink hangs on. Every start cell keeps its place, the logic may
# differ only by buffers and sizes, and equiv still proves each register's
# clock source and edge.
[frozen]
start = "$start/$top.odb"
keep = ["ports", "logic", "placement", "pins", "pin_order", "outline"]
