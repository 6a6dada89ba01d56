# The top's finish stage reads the metal-only change's database
set ::flow(finish_from) 6_eco.odb
