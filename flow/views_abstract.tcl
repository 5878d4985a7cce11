# Tau slice abstract

read_db $::env(VIEWS_DATABASE)

# Cover every layer that the block uses
# The M7 cover is replaced afterwards by strips that leave the reserved tracks open.
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_WORK)/tau_slice.cover.lef
