# SHA-256 of the routed DEFs of release 1.1 (commit d3b3bee), which the
# metal-only change of release 1.2 starts from.
slice a6510c54ceffd03f06739a2134209091a7f218e680980e096026094ef38adb92
top 7a138af0f3bb8cead2f690f473519f5f5be85f060e9a7845feea99bae821eb9d
