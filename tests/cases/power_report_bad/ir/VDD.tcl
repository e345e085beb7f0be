set ::so::net "VDD"
set ::so::stem "VDD"
set ::so::volts "1.2"
set ::so::sources [list [list "TopMetal1" [list "47000" "84000" "53000" "90000"]]]
