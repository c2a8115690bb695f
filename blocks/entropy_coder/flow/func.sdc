# Entropy coder functional mode

# The block's constraints choose the mode from SIGNOFF_MODE, so a reader that
# takes one file per mode gets it set here.
set ::env(SIGNOFF_MODE) func
set mode_sdc_dir [file dirname [file normalize [info script]]]
source [file join $mode_sdc_dir entropy_coder.sdc]
source [file join $mode_sdc_dir entropy_coder_modes.sdc]
