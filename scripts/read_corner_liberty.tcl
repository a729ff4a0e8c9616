# CORNER LIBRARIES
# The platform's clock gates pass an edge only when (ENA) + (!ENA * SE).
# OpenSTA then stops the clock at a gate whose enable is held by case analysis,
# as in scan shift, and the registers behind it go untimed and leave the mean
# clock arrival. The sequential views are therefore read from copies without
# that condition, which is how sign-off reads them.
set icg_condition {\n\s*when : "\(ENA\) \+ \(!ENA \* SE\)";}
set library_copies $::env(OBJECTS_DIR)/icg_liberty
file mkdir $library_copies
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    if {![string match *_SEQ_* [file tail $library]]} {
      read_liberty -corner $corner $library
      continue
    }
    set text [exec gzip -dcf $library]
    if {![regsub -all $icg_condition $text "" text]} {
      error "$library: no clock gate with the condition $icg_condition"
    }
    set copy $library_copies/[pid]_[file tail [file rootname [file rootname $library]]].lib
    set output [open $copy w]
    puts -nonewline $output $text
    close $output
    read_liberty -corner $corner $copy
    file delete $copy
  }
}
