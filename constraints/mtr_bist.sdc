# The memory test runs on the functional clocks, port budgets and crossings.
source [file join [file dirname [info script]] mtr_func.sdc]
