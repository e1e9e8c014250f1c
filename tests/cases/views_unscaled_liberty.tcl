# The timing model as written, before its clock-to-output arcs take the derates
set view_liberty $work/${design_name}_$corner.lib
