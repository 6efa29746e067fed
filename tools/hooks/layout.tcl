# laypnr settings for every layout stage after placement begins, sourced once the database is read
# laypnr buffers nets into and over hardened blocks against crosstalk, which no limit of the
# sign-off asks for. At the top that added 8,259 buffers on global routes and overflowed the
# channel, so those cures are off.
set_signoff_parts -noise_cures 0
