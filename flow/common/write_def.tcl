# database to DEF, for tools that read no database
read_db $::env(ODB_FILE)
write_def $::env(DEF_FILE)
