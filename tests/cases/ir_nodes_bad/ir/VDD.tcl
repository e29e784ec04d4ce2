set ::so::net "VDD"
set ::so::volts "0.7"
set ::so::watts [list "u_block" "0.0007"]
set ::so::ohms [list "V0" "0.0" "M1" "1.268" "V1" "17.2" "M2" "0.832" "V2" "17.2" "M3" "0.654" "V3" "17.2" "M4" "0.487" "V4" "11.8" "M5" "0.463" "V5" "11.8" "M6" "0.38" "V6" "8.2" "M7" "0.401"]
set ::so::sources [list [list "M7" [list "4728" "0" "5272" "10000"]]]
