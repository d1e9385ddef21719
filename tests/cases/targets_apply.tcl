read_db $::env(IN)
source $::env(CASE)
write_db $::env(OUT)
