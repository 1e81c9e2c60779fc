# Take output PORT off the first module's port list and keep its net as a
# wire, so that the cells which drove it stay: awk -v port=NAME

/^module / && !started {
  started = 1
  header = 1
}

# the port list, gathered up to its semicolon
header {
  text = text $0 "\n"
  if ($0 !~ /;/)
    next
  header = 0
  opening = index(text, "(")
  match(text, /\)[ \t\n]*;/)
  count = split(substr(text, opening + 1, RSTART - opening - 1), names, ",")
  list = ""
  for (i = 1; i <= count; i++) {
    name = names[i]
    gsub(/[ \t\n]/, "", name)
    if (name == port) {
      listed = 1
      continue
    }
    list = list (list == "" ? "" : ",\n    ") name
  }
  print substr(text, 1, opening) list ");"
  next
}

started && !declared && $1 == "output" && $NF == port ";" {
  sub(/output/, "wire")
  declared = 1
}

{ print }

END {
  if (!listed || !declared) {
    print "remove_port.awk: no output " port " in the first module" > "/dev/stderr"
    exit 1
  }
}
