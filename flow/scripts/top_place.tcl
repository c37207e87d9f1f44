# Top placement: the levels' common placement script with the top's
# legalizer reach (use_top_legalizer, top_settings.tcl)

source flow/settings.tcl
use_top_legalizer
source flow/scripts/place.tcl
