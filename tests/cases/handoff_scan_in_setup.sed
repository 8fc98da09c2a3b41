# every setup arc of the scan_in pins taken out, as the flow's constraints write the views
/pin("scan_in\[[0-9]*\]")/,/^    }$/{
  /^      timing() {$/{
    N
    N
    /timing_type : setup_rising/{
      :arc
      N
      /\n      }$/!b arc
      d
    }
  }
}
