# m_axis_tdata[5] moved one micron east along the inner edge
$1 == "PIN" && $2 == "m_axis_tdata[5]" { pin = 1 }
pin && $1 == "RECT" {
  $2 += 1
  $4 += 1
  print "        " $0
  pin = 0
  next
}
{ print }
