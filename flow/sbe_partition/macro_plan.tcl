set coupling_master fakeram_256x64
# the database escapes the brackets of generate blocks
set coupling_index_pattern {g_slice\\?\[([0-9]+)\\?\]}

# SRAM number: column from the west, row from the south, orientation
set coupling_plan {
  0 {0 1 MY}
  1 {1 1 R0}
  2 {2 1 MY}
  3 {3 1 R0}
  4 {0 0 MY}
  5 {1 0 R0}
  6 {2 0 MY}
  7 {3 0 R0}
}

set state_master fakeregfile_128x64
set state_orientation R0

# Stacked macros stand two M4 pitches apart. The lowest pin of each master
# is 48 nm above its edge, and wide metal such as the obstruction of the
# macro below needs 72 nm.
set stack_gap 0.096
