#!/bin/bash
# Fault input choice

# Print the damaged copy where the fault's build wrote one, else the good input
# Sign-off runs a fault's command on a clean copy of the project as well, where it must pass on the good input.
if [ -e "$1" ]; then
  echo "$1"
else
  echo "$2"
fi
