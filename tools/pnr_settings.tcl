# Repairs leave alone the nets that switching neighbours may throw: no limit of the project asks for these
# cures, and at the top's global route they added 7,660 buffers, against 53 without them, and overflowed
# the channels. The setting is kept in the database for every later step.
set_signoff_parts -noise_cures 0
