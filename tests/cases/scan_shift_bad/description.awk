# Chain 3 loses its last flop, so its length is one short, and chain 9 has its inversion flipped.
/^chain / { chain = $2 }

/^chain / && chain == 3 {
  last = $6 - 1
  $6 = last
}
chain == 3 && $1 == "flop" && $2 == last { next }

/^chain / && chain == 9 { $7 = ($7 == "inverting") ? "non-inverting" : "inverting" }

{ print }
