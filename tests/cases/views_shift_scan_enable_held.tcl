# The shift constraints with scan_en held high, as release 2.0 wrote them
set held $work/case_${design_name}_shift.sdc
file copy -force $file $held
set handle [open $held a]
puts $handle "set_case_analysis 1 \[get_ports \{scan_en\}\]"
close $handle
set file $held
