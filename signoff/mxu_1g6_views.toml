# hand-off views of the 1.6 GHz grade's layout
[vars]
handoff = "$flow/handoff"

[[rebuilt]]
committed = "views/1g6/mxu.lef"
built = "$handoff/mxu.lef"

[[rebuilt]]
committed = "views/1g6/mxu_ss.lib"
built = "$handoff/mxu_ss.lib"

[[rebuilt]]
committed = "views/1g6/mxu_tt.lib"
built = "$handoff/mxu_tt.lib"

[[rebuilt]]
committed = "views/1g6/mxu_ff.lib"
built = "$handoff/mxu_ff.lib"
