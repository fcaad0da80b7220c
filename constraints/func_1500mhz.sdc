# FUNCTIONAL MODE OF THE 1.5 GHZ GRADE
# Release 1.7 at 1.5 GHz reads the functional constraints as they stand. This file names its period, so
# that its flow folder and description follow the same rule as the faster grade's.
set core_period 666.7
source [file join [file dirname [info script]] func.sdc]
