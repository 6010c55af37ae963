# Bad input for one of the own checks: the database under test with the edit of one case
read_db $::env(ODB)
source $::env(CASE)
write_db $::env(OUT).odb
write_verilog $::env(OUT).v
