include = ["signoff/urtite_anc.limits.toml", "signoff/urtite_anc_common.toml"]
design = "build/flow/release11/design.json"

[files]
synth = "build/flow/release11/synth.v"
odb = "build/flow/release11/final.odb"
gds = "build/flow/release11/final.gds"

[frozen]
start = "build/flow/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "release 1.1 changes the merger's clock enables and the root gate's enable on the routed chip of release 1.0; the cells that drove the replaced enables leave the layout, with three leaf buffers of the merger's control clock whose registers moved to the skew timer's gate, and the ECO round legalizes the few cells that its timing repair resized, which move by a site or a row; every other cell keeps its place"
# the cells that the change removed or moved, written by make frozen-except (flow/frozen_except.py)
except = ["_40424_", "_44353_", "_44355_", "_44357_", "_44362_", "_46855_", "_46856_", "_46861_", "_46865_", "_46869_", "_46873_", "_52884_", "_52885_", "_53146_", "_53429_", "_53430_", "_53431_", "_53436_", "_53441_", "_53442_", "_53443_", "_53445_", "_53446_", "_55612_", "_55624_", "_55627_", "_55628_", "_56695_", "_59585_", "_59619_", "_59620_", "_59621_", "_59638_", "_59650_", "_59754_", "_59755_", "_59756_", "_59757_", "_61674_", "_61678_", "_61679_", "_61680_", "_61766_", "_61767_", "_65841_", "_65842_", "_65843_", "_65844_", "_65845_", "clkbuf_4_12__f_u_core.u_merger.control_clk", "clkbuf_4_13__f_u_core.u_merger.control_clk", "clkbuf_4_15__f_u_core.u_merger.control_clk", "_40373_", "_43774_", "place14209", "rebuffer24505"]
