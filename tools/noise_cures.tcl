# Before global routing at the top. The router's repair buffers nets against switching
# neighbours, over and into the hardened slices too, which no limit of the project asks for.
# At the top that put 7,031 buffers into the channels and left an overflow of 13,886 tracks,
# so those cures are turned off. The setting is kept in the database for the later steps.
set_signoff_parts -noise_cures 0
