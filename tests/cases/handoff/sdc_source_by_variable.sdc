# expect: no rule to inline
# A file sourced through a variable, which the inliner does not follow
set here [file dirname [info script]]
source $here/../../../constraints/amphibole_trig/func.sdc
