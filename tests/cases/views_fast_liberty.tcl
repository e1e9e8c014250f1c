# The fast corner's view stands in for the slow one
set view_liberty $views/${design_name}_fast.lib
