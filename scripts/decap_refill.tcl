read_db $::env(DECAP_EM_ODB)

# FILL
remove_fillers
filler_placement $::env(DECAP_EM_FILL)
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

write_db $::env(DECAP_EM_OUT).odb
write_def $::env(DECAP_EM_OUT).def
