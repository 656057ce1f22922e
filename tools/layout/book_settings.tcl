# laypnr's repair sharpens the edges of every net into or over a hardened block against
# noise from its neighbours, which no limit of this design asks for. at the top that put
# 11,409 buffers on 8,438 nets, whose wires crowded the spine, so those cures are off. the
# setting is kept in the database from the floorplan on
set_signoff_parts -noise_cures 0
puts "layout settings: [get_signoff_parts]"
