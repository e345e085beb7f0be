# written by checks/base_digest.py from build/spares/mtp_sector/final.def and build/spares/mtp_top/final.def; generated, do not edit: make eco2-base-digest writes it again
mtp_sector 78046 3d69b4208a80130760bda41fab654e162d170e6513ff398f0ea1b848c432e354
mtp_top 64717 2b16d9e587c844dac0a5fe0468bd98daaa3d0cb529722c093c6a512fe734789d
