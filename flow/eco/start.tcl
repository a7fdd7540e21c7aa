# Start layout of the functional ECO

# Write the routed top once as DEF, for the cone search and the frozen checks
read_db $::env(ECO_START_DB)
write_def $::env(ECO_START_DEF)
puts "eco: start layout $::env(ECO_START_DB) written as $::env(ECO_START_DEF)"
