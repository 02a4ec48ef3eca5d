# Layout picture

source flow/setup.tcl
read_db $::env(IN_DB)

# Save the whole die
save_image -resolution $::env(PICTURE_RESOLUTION) $::env(OUT_PNG)
puts "picture: $::env(OUT_PNG)"
