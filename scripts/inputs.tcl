proc input {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

proc existing {paths} {
  foreach path $paths {
    if {![file readable $path]} {
      error "missing input $path"
    }
  }
  return $paths
}
