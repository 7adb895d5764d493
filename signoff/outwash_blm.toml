include = "signoff/outwash_blm_layout.toml"

# Release 2.2 is a new layout of the RTL of record, release 2.0's with the SPI request changes of
# releases 2.1 and 2.2, on release 2.0's outline and pinout.

# the power goal of release 2.0: the window at the heaviest draw 10 % below release 1.1's 59.21 mW,
# on this database and on the permit-force ECO's (make power-peak reports the highest 1 us slice)

[[goal]]
figure = "power_mw"
max = 53.3
