set common [file normalize [file dirname [info script]]/../common]
source $common/spares.tcl
source $common/post_pdn.tcl
