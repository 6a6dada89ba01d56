# release 1.1: the top's finish stage reads the ECO's database
set ::flow(finish_from) 6_eco.odb
