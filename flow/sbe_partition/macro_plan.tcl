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
