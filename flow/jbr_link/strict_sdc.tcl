# Constraints that match nothing stop the flow
# OpenSTA only warns when a get_* query in the SDC finds no object. Sourced
# before every read_sdc, this turns those warnings into errors.

if { [info commands ::sta::sta_warn_lenient] == {} } {
  rename ::sta::sta_warn ::sta::sta_warn_lenient
  proc ::sta::sta_warn { id message } {
    if { [string match "* not found*" $message] } {
      ::sta::sta_error $id "$message (a constraint that matches nothing)"
    }
    ::sta::sta_warn_lenient $id $message
  }
}
