# The flow's own constraints, which source the sign-off command's SDC procedures, stand in for the written functional SDC
set file $sdc_file
