# Fallback image and flash file

The fallback image is `board_top` with `IMAGE_FALLBACK` set
(`make fallback`: synthesis with `-G IMAGE_FALLBACK=1`, place and route on
the committed seed alone, bitstream). `make flash-image` then assembles the
field and fallback bitstreams with `scripts/flash_image.py`, which runs
ecpmulti and keeps the field image at 0x000000, the fallback image at the
golden address 0x400000 and ecpmulti's jump to it in the last 256 bytes of
the 128 Mbit flash. This is the layout of the specification's
"Configuration flash".

## What ran

- `make tb-fallback` at `9f0c95e`: `smoke_port` on a testbench build with
  `-GIMAGE_FALLBACK=1` passes, 8,589 checks, 0 failed, with `VERSION` bit 0
  reading 1 (`runs/tb-cases-2.md`).
- `scripts/flash_image.py` on two bitstreams of a one-flip-flop design for
  the LFE5U-85F: field image at 0x000000 to 0x1d6b28, fallback image at
  0x400000 to 0x5d6b28, jump at 0xffff00 to 0x400000. With a file that is
  not a bitstream as the fallback image it stops with ecpmulti's error.
- `make fallback` at `9f0c95e` was started beside the field image's four
  seeds. It was stopped after 33 minutes of routing with 208,000 arcs still overused, together with seeds 1 and 2 of the field image, which were as far from converging.

## Not run

The flash file of the board was not assembled, because neither image has a
seed that meets every clock (`runs/full-device-4.md`), and no image has
been booted from a flash.
