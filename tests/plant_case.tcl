# a case script of tests/cases applied to a database, which is written out whole
read_db $::env(PLANT_DB)
source $::env(PLANT_CASE)
write_db $::env(PLANT_OUT)
