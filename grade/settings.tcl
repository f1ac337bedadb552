# settings of the 1.6 GHz grade, read after flow/settings.tcl

# SLVT up to 33% of the cells by the flow's count, against the specification's 35%
set vt_budget_pct 33
set vt_spend_slack 0
