# FUNCTIONAL MODE OF THE 1.6 GHZ GRADE
# The faster grade runs the core clock at 1.6 GHz and the AXI clock, still divided by two from it, at
# 800 MHz. Every other constraint, the port budgets in ps among them, is the 1.5 GHz grade's, so the
# functional constraints are read with this period.
set core_period 625.0
source [file join [file dirname [info script]] func.sdc]
