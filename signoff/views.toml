[vars]
handoff = "$flow/handoff"

[[rebuilt]]
committed = "views/mxu.lef"
built = "$handoff/mxu.lef"

[[rebuilt]]
committed = "views/mxu_ss.lib"
built = "$handoff/mxu_ss.lib"

[[rebuilt]]
committed = "views/mxu_tt.lib"
built = "$handoff/mxu_tt.lib"

[[rebuilt]]
committed = "views/mxu_ff.lib"
built = "$handoff/mxu_ff.lib"
