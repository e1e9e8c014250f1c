# The flow's own constraints, which source the sign-off helpers, stand in for the written functional SDC
set file $sdc_file
