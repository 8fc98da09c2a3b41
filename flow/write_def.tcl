# DEF of the placed database, for sign-off's early run and pictures
read_db 3_place.odb
write_def 3_place.def
