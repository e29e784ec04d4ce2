# write_path_list FILE COUNT: the COUNT worst setup endpoints of the loaded
# design, one per line: slack in ps, start clock, end clock, startpoint and
# endpoint, tab-separated. scripts/path_groups.py groups them by cause.
proc write_path_list {file count} {
  set channel [open $file w]
  puts $channel "slack_ps\tstart_clock\tend_clock\tstartpoint\tendpoint"
  foreach path [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set start_name [get_full_name $start]
    set end_name [get_full_name $end]
    # a path from or to an unclocked pin has no clock object
    set start_clock -
    set end_clock -
    catch {set start_clock [get_name [get_property $path startpoint_clock]]}
    catch {set end_clock [get_name [get_property $path endpoint_clock]]}
    puts $channel [format "%.1f\t%s\t%s\t%s\t%s" [get_property $path slack] $start_clock $end_clock $start_name $end_name]
  }
  close $channel
}
