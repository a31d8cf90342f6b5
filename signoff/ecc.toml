# ecc: judge of a routed result
#
# One configuration judges the start, a rerun with no edits, the stock repair
# and the tool's result. Name the result's folder with -D:
#   signoff run signoff/ecc.toml -D result=build/ecc/eco/final \
#     --only timing,placement,routing,frozen,equiv,drc --out build/ecc/judge/eco

include = "signoff/ecc.limits.toml"
design = "$design"

[vars]
design = "tests/cases/ecc/design.json"
result = "build/ecc/start"
start = "build/ecc/start"
top = "ecc"
sdc = "tests/cases/ecc/sdc"

[files]
synth = "$start/$top.synth.v"
odb = "$result/$top.odb"
gds = "$result/$top.gds"

[[mode]]
name = "func"
sdc = ["$sdc/func.sdc"]

[[mode]]
name = "bypass"
sdc = ["$sdc/bypass.sdc"]

# clock_tree is left out because the tool's clock-arrival moves change which
# leaf net a sink hangs on; equiv still proves each register's clock source
# and edge.
[frozen]
start = "$start/$top.odb"
keep = ["ports", "logic", "placement", "pins", "pin_order", "outline"]
