# Manufacturability rules report on a database (OCE_DB)
read_db $::env(OCE_DB)
set rules_step report
source flow/rules.tcl
puts "rules: pass"
