# Unit tests

find_program(TCLSH tclsh REQUIRED)
find_program(OPENSTA sta REQUIRED)

set(UNIT_BUILD ${PROJECT_SOURCE_DIR}/build/unit CACHE PATH "Folder for the unit tests' snapshots and plans")
set(UNIT_ENVIRONMENT
  ECO_ENGINE=$<TARGET_FILE:elster-eco-engine>
  ECO_UNIT_BUILD=${UNIT_BUILD})

# Register one ctest test for each name, run by a script with the name.
function(unit_tests script label timeout)
  foreach(name ${ARGN})
    add_test(NAME ${name} COMMAND ${TCLSH} ${CMAKE_CURRENT_SOURCE_DIR}/${script} ${name})
    set_tests_properties(${name} PROPERTIES
      LABELS ${label}
      ENVIRONMENT "${UNIT_ENVIRONMENT}"
      TIMEOUT ${timeout})
  endforeach()
endfunction()

# engine tests on hand-written snapshots
unit_tests(moves.tcl unit 900
  vt_swap_setup hold_swap_back upsize_setup slower_upsize load_split_slew clone_setup hold_delay)
unit_tests(review.tcl unit 900
  a1_shared_endpoint a2_conflict a3_dependants a5_left_gap p2_tns p3_other_checks)
unit_tests(resize_room.tcl unit 900
  left_room_only split_room held_left_room mirrored_resize)
unit_tests(limits.tcl unit 900
  dont_touch clock_network no_room area_budget full_adder)
unit_tests(change_list.tcl unit 900
  change_list)
unit_tests(bad_snapshot.tcl unit 900
  bad_format_line bad_missing_column bad_short_row bad_number
  bad_edge_worst bad_edge_one_given bad_arrival_without_slack bad_slack_without_arrival
  bad_arrival_no_edges bad_edge_scene_missing bad_arrival_scene_missing bad_edge_number)
unit_tests(edges.tcl unit 900
  edge_setup_swap arrival_side_gain two_clock_side side_offset_confirmed)
unit_tests(pin_swap.tcl unit 900
  pin_swap_setup pin_swap_hold pin_swap_unlike pin_swap_protected bad_pin_swap_unlike bad_pin_swap_form)
unit_tests(acceptance.tcl unit 900
  cone_parallel cone_hold_budget cone_hold_pair setup_trade setup_trade_wns slow_hold_fast
  bad_trade_negative bad_trade_text bad_trade_file bad_trade_override)
unit_tests(repeaters.tcl unit 900
  repeat_single repeat_shared repeat_short repeat_no_room)
unit_tests(arrival_bound.tcl unit 900 repeat_arrival_bound)
unit_tests(cone_enabling.tcl unit 900 cone_enabling_loss)
unit_tests(review2.tcl unit 900 electrical_cluster slow_hold_binding cone_report_rows)
unit_tests(review3.tcl unit 900 constant_net_split port_driver_split)
unit_tests(kept_wire.tcl unit 900 split_kept_wire)
unit_tests(clock_moves.tcl unit 900
  clock_file clock_tap_launch clock_moves_off clock_tap_hold clock_tap_mux clock_tap_dont_touch
  clock_tap_last_load clock_delay_slew clock_resize_floor bad_clock_plans)

# snapshot form, one test for each case
file(GLOB unit_cases LIST_DIRECTORIES true RELATIVE ${PROJECT_SOURCE_DIR}/tests/cases/unit
  ${PROJECT_SOURCE_DIR}/tests/cases/unit/*)
list(SORT unit_cases)
foreach(case ${unit_cases})
  if(IS_DIRECTORY ${PROJECT_SOURCE_DIR}/tests/cases/unit/${case} AND NOT case STREQUAL "common")
    add_test(NAME snapshot_form.${case}
      COMMAND ${TCLSH} ${CMAKE_CURRENT_SOURCE_DIR}/bad_snapshot.tcl snapshot_form ${case})
    set_tests_properties(snapshot_form.${case} PROPERTIES
      LABELS unit
      ENVIRONMENT "${UNIT_ENVIRONMENT}"
      TIMEOUT 900)
  endif()
endforeach()

# Start the longest tests first. ctest has no timing history in a clean
# build folder, and these take a minute or more each.
set_tests_properties(clock_tap_mux constant_net_split port_driver_split pin_swap_unlike
  setup_trade cone_hold_budget bad_clock_plans PROPERTIES COST 100)

# Tcl layer tests on a routed block named by ECO_TEST_BLOCK
unit_tests(block.tcl block 2400
  block_good block_missing_corner block_missing_mode block_missing_vt
  block_def_verilog block_unplaced block_macro_derate block_missing_file)
unit_tests(block_options.tcl block 2400
  block_bad_trade_negative block_bad_trade_text block_trade_good
  block_bad_flag block_bad_tracks block_options_good)

# Listed misses: a test named in known_misses.tsv is expected to fail on its
# checks, so ctest fails as soon as it passes and the list must be brought up
# to date. A listed test that cannot run (an abort or a script error) fails too.
file(STRINGS ${CMAKE_CURRENT_SOURCE_DIR}/known_misses.tsv known_miss_lines REGEX "^[^#]")
foreach(line ${known_miss_lines})
  string(REGEX MATCH "^[^\t]+" name "${line}")
  if(NOT TEST ${name})
    message(FATAL_ERROR "known_misses.tsv names ${name}, which is no test")
  endif()
  set_tests_properties(${name} PROPERTIES
    PASS_REGULAR_EXPRESSION "FAIL  ${name} \\([0-9]+ failed checks"
    FAIL_REGULAR_EXPRESSION "  ABORT  ")
  message(STATUS "unit test ${name} is a listed miss")
endforeach()
