# The top's partitions are hardened blocks, and laypnr's repair would buffer every net that
# runs into or over them against crosstalk, which no limit asks for. The setting is kept in
# the database, so it is given once, ahead of macro placement.
set_signoff_parts -noise_cures 0
