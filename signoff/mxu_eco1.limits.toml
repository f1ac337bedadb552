# ECO 1 of the released mxu: the limits and goals of the block hold unchanged
include = "signoff/mxu.limits.toml"
