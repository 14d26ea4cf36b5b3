/^    pin("pix_in_ready") {$/,/^    }$/{
/^      timing() {$/,/^      }$/d
}
