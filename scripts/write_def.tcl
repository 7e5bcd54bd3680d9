# DEF of a layout database, for the tools that cannot read the database

read_db $::env(DEF_FROM)
write_def $::env(DEF_TO)
