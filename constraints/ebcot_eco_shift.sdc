# scan shift keeps the base's budgets
source [file join [file dirname [info script]] ebcot_shift.sdc]
