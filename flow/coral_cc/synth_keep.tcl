# The replay loop keeps a module of its own, so that its cells carry the path u_replay_loop/ and can be fenced.
setattr -mod -set keep_hierarchy 1 $::env(DESIGN_NAME)/u_replay_loop %M
if {[tee -q -s result.string select -list-mod A:keep_hierarchy] eq ""} {
  error "synth_keep: no module found behind u_replay_loop"
}
