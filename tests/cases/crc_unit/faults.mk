# Faults of make crc-unit-bad-input
# Each patch applies to the patched copy's result CRC unit and names the
# unit bench check that must report it.

CRC_UNIT_FAULTS := stall_counted peer_ignored count_kept

CRC_UNIT_CHECK_stall_counted := stalls
CRC_UNIT_CHECK_peer_ignored := peer_drop
CRC_UNIT_CHECK_count_kept := reset_mid_frame
