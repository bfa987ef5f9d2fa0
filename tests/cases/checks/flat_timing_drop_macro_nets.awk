# the lane's parasitics without the nets that reach its node buffer macro, which leaves them unannotated
BEGIN { instance = "u_nodebuf\\.u_buffer\\.u_macro" }
/^\*NAME_MAP/ { names = 1 }
/^\*D_NET/ { names = 0; inside = 1; block = ""; hit = 0 }
names && $2 == instance { id = $1 ":" }
inside {
    block = block $0 "\n"
    if ($1 == "*I" && id != "" && index($2, id) == 1) hit = 1
    if ($1 == "*END") { inside = 0; if (hit) dropped++; else printf "%s", block }
    next
}
{ print }
END { print "fault: " dropped + 0 " nets of " instance " dropped" > "/dev/stderr" }
