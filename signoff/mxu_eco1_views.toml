# hand-off views of the layout after ECO 1
[vars]
handoff = "$flow/handoff"

[[rebuilt]]
committed = "views/eco1/mxu.lef"
built = "$handoff/mxu.lef"

[[rebuilt]]
committed = "views/eco1/mxu_ss.lib"
built = "$handoff/mxu_ss.lib"

[[rebuilt]]
committed = "views/eco1/mxu_tt.lib"
built = "$handoff/mxu_tt.lib"

[[rebuilt]]
committed = "views/eco1/mxu_ff.lib"
built = "$handoff/mxu_ff.lib"
